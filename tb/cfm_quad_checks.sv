package cfm_quad_checks_pkg;

  import cfm_pkg::*;

  localparam int MAX_PARTITIONS = 16;
  localparam int BODY_DEPTH     = SKID_DEPTH - 1;

  // what the clock gate cells and bank macros of each partition saw at its last clock edge
  string    partitions [$];
  int       channel_probes [MAX_PARTITIONS];
  bit [3:0] channel_edge [MAX_PARTITIONS];
  bit [3:0] channel_passed [MAX_PARTITIONS];
  int       body_probes [MAX_PARTITIONS];
  bit [BODY_DEPTH-1:0] body_passed [MAX_PARTITIONS][QUAD_DEV];
  bit [3:0] bank_write [MAX_PARTITIONS];
  bit [3:0] bank_read [MAX_PARTITIONS];
  int       bank_accesses [MAX_PARTITIONS];

  // skid registers of each channel before the last edge, where the channels are RTL
  int       skid_probes [MAX_PARTITIONS];
  bit [3:0] skid_taken [MAX_PARTITIONS];
  int       skid_count [MAX_PARTITIONS][QUAD_DEV];
  int       skid_write [MAX_PARTITIONS][QUAD_DEV];
  int       skid_read [MAX_PARTITIONS][QUAD_DEV];

  function automatic int add_partition(string path);
    int index = partitions.size();
    if (index == MAX_PARTITIONS)
      $fatal(1, "more than %0d partitions to check", MAX_PARTITIONS);
    partitions.push_back(path);
    channel_probes[index] = 0;
    channel_edge[index]   = '0;
    channel_passed[index] = '0;
    body_probes[index]    = 0;
    bank_write[index]     = '0;
    bank_read[index]      = '0;
    bank_accesses[index]  = 0;
    skid_probes[index]    = 0;
    skid_taken[index]     = '0;
    for (int d = 0; d < QUAD_DEV; d++)
      body_passed[index][d] = '0;
    return index;
  endfunction

  // the partition whose instance path is the longest prefix of path, or -1
  function automatic int partition_of(string path);
    int found = -1;
    foreach (partitions[i]) begin
      int length = partitions[i].len();
      if (path.len() > length && path.substr(0, length) == {partitions[i], "."}
          && (found < 0 || length > partitions[found].len()))
        found = i;
    end
    return found;
  endfunction

  // the local device whose channel holds path, or -1, and the path below the channel
  function automatic int channel_of(string path, int partition, output string below);
    string rest;
    below = "";
    if (partition < 0)
      return -1;
    rest = path.substr(partitions[partition].len() + 1, path.len() - 1);
    if (rest.len() > 8 && rest.substr(0, 5) == "u_chan" && rest[6] >= "0" && rest[6] <= "3" && rest[7] == ".") begin
      below = rest.substr(8, rest.len() - 1);
      return rest[6] - "0";
    end
    return -1;
  endfunction

  // the entry of a body gate from the path below its channel, or -1
  function automatic int body_entry_of(string below);
    int entry = 0;
    int i;
    if (below.len() < 9 || below.substr(0, 6) != "g_body[")
      return -1;
    for (i = 7; i < below.len() && below[i] >= "0" && below[i] <= "9"; i++)
      entry = entry * 10 + (below[i] - "0");
    if (i == 7 || i >= below.len() || below[i] != "]" || entry >= BODY_DEPTH)
      return -1;
    return entry;
  endfunction

  function automatic string parent_of(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

endpackage

// the gate-level netlists carry clock gates as plain logic, so this probe runs
// only where a gate is still a cell, in the RTL and in the mutants' flat netlist.
// the channel and the body entry come from the instance path, which the flat
// netlist keeps.
module cfm_gate_probe (
  input logic CLK,
  input logic GCLK
);

  import cfm_quad_checks_pkg::*;

  string path;
  string below;
  int    partition;
  int    channel;
  int    entry;
  bit    looked;

  initial begin
    path      = $sformatf("%m");
    partition = -1;
    channel   = -1;
    entry     = -1;
    looked    = 1'b0;
  end

  always @(posedge CLK) begin
    if (!looked) begin
      looked    = 1'b1;
      partition = partition_of(path);
      channel   = channel_of(path, partition, below);
      if (channel >= 0) begin
        entry = body_entry_of(below);
        if (entry >= 0)
          body_probes[partition]++;
        else if (below.len() > 7 && below.substr(0, 6) == "u_gate.")
          channel_probes[partition]++;
        else
          $error("partition %s: clock gate %s in channel %0d is neither its channel gate nor a body gate",
                 partitions[partition], below, channel);
      end
    end
    if (channel >= 0 && entry < 0)
      channel_edge[partition][channel] = 1'b1;
  end

  always @(posedge GCLK) begin
    if (channel >= 0 && entry >= 0)
      body_passed[partition][channel][entry] = 1'b1;
    else if (channel >= 0)
      channel_passed[partition][channel] = 1'b1;
  end

endmodule

// the skid registers exist only in the RTL, so this probe drops out of every
// netlist. it reports the pointers and occupancy before each edge to the
// partition's checker and judges the records in the head and the body itself.
module cfm_skid_probe
  import cfm_pkg::*;
  import cfm_quad_checks_pkg::*;
#(
  parameter int COUNT_W = $clog2(SKID_DEPTH + 1),
  parameter int PTR_W   = $clog2(BODY_DEPTH)
) (
  input logic               clk_core,
  input logic               rst_core_n,
  input logic               push,
  input logic               pop,
  input logic [REC_W-1:0]   record,
  input logic [REC_W-1:0]   head_q,
  input logic               head_valid_q,
  input logic               full_q,
  input logic [COUNT_W-1:0] count_q,
  input logic [PTR_W-1:0]   write_ptr_q,
  input logic [PTR_W-1:0]   read_ptr_q,
  input logic [REC_W-1:0]   body [BODY_DEPTH]
);

  string path;
  string below;
  int    partition;
  int    channel;
  bit    looked;

  bit               pushed;
  bit               popped;
  logic [REC_W-1:0] taken;
  logic [REC_W-1:0] records [$];

  initial begin
    path      = $sformatf("%m");
    partition = -1;
    channel   = -1;
    looked    = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!looked) begin
      looked    = 1'b1;
      partition = partition_of(path);
      channel   = channel_of(path, partition, below);
      if (channel >= 0)
        skid_probes[partition]++;
      else
        $error("%s: skid probe outside a channel of a checked partition", path);
    end
    if (channel >= 0) begin
      skid_taken[partition][channel] = 1'b1;
      skid_count[partition][channel] = count_q;
      skid_write[partition][channel] = write_ptr_q;
      skid_read[partition][channel]  = read_ptr_q;
    end
    pushed = push;
    popped = pop;
    taken  = record;
  end

  // the records that the buffer must hold, oldest first
  always @(negedge clk_core) begin
    int body_count;
    if (!rst_core_n) begin
      records.delete();
      if (count_q != 0 || head_valid_q || full_q || write_ptr_q != 0 || read_ptr_q != 0)
        $error("%s: occupancy %0d, head valid %b, full %b and pointers %0d and %0d while the core reset is applied",
               path, count_q, head_valid_q, full_q, write_ptr_q, read_ptr_q);
    end else begin
      if (popped) begin
        if (records.size() == 0)
          $error("%s: pop from an empty skid buffer", path);
        else
          void'(records.pop_front());
      end
      if (pushed)
        records.push_back(taken);

      // pointers and occupancy
      body_count = (count_q > 0) ? count_q - 1 : 0;
      if (count_q != records.size() || count_q > SKID_DEPTH)
        $error("%s: occupancy %0d with %0d records pushed and not popped", path, count_q, records.size());
      if (head_valid_q != (count_q != 0) || full_q != (count_q == SKID_DEPTH))
        $error("%s: head valid %b and full %b at occupancy %0d", path, head_valid_q, full_q, count_q);
      if (write_ptr_q >= BODY_DEPTH || read_ptr_q >= BODY_DEPTH
          || (read_ptr_q + body_count) % BODY_DEPTH != write_ptr_q)
        $error("%s: write pointer %0d and read pointer %0d with %0d records in the body",
               path, write_ptr_q, read_ptr_q, body_count);

      // head and body in record order
      if (records.size() > 0 && head_q != records[0])
        $error("%s: head holds %h where the oldest record is %h", path, head_q, records[0]);
      for (int j = 1; j < records.size() && j <= BODY_DEPTH; j++)
        if (body[(read_ptr_q + j - 1) % BODY_DEPTH] != records[j])
          $error("%s: body entry %0d holds %h where record %0d of the buffer is %h",
                 path, (read_ptr_q + j - 1) % BODY_DEPTH, body[(read_ptr_q + j - 1) % BODY_DEPTH], j, records[j]);
    end
  end

endmodule

// the local device is the quarter of the bank that an access addresses
module cfm_bank_probe (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR
);

  import cfm_quad_checks_pkg::*;

  string path;
  int    partition;
  bit    looked;

  initial begin
    path      = $sformatf("%m");
    partition = -1;
    looked    = 1'b0;
  end

  always @(posedge A_CLK) begin
    if (!looked) begin
      looked    = 1'b1;
      partition = partition_of(path);
    end
    if (partition >= 0 && A_MEN && (A_WEN || A_REN)) begin
      if (A_WEN)
        bank_write[partition][A_ADDR[8:7]] = 1'b1;
      else
        bank_read[partition][A_ADDR[8:7]] = 1'b1;
      bank_accesses[partition]++;
    end
  end

endmodule

// inputs are taken at the rising edge that captures them, and each edge is
// judged at the falling edge after it, once every probe has reported.
module cfm_quad_checks
  import cfm_pkg::*;
  import cfm_quad_checks_pkg::*;
(
  input logic                clk_core,
  input logic                rst_core_n,
  input logic                scan_en,
  input logic [QUAD_DEV-1:0] cfg_dev_enable,
  input logic [QUAD_DEV-1:0] dev_hold,
  input logic                drn_credit,
  input logic [QUAD_DEV-1:0] evt_fail,
  input logic [QUAD_DEV-1:0] evt_drop
);

  localparam int RING_RECORDS = NUM_BANK * RING_ENTRIES;
  localparam int READ_BOUND   = DRAIN_WAIT + QUAD_DEV - 1;
  localparam int GRANT_BOUND  = QUAD_DEV - 1;
  localparam int GATE_START   = RESET_SETTLE + HOLD_HIST + 4;
  localparam longint LONG_AGO = -1000;

  string path;
  int    partition;

  // taken at the rising edge
  bit                live;
  bit [QUAD_DEV-1:0] enable_taken;
  bit                credit_taken;
  bit                scan_taken;

  // the partition as the rules see it, after the last edge
  longint edge_number;
  int     skid [QUAD_DEV];
  int     write_entry [QUAD_DEV];
  int     read_entry [QUAD_DEV];
  int     ring [QUAD_DEV];
  int     written [QUAD_DEV];
  int     drained [QUAD_DEV];
  int     credits;
  int     last_grant [NUM_BANK];
  int     grants_passed [QUAD_DEV];
  int     reads_passed [QUAD_DEV];
  longint enabled_at [QUAD_DEV];
  longint failed_at [QUAD_DEV];
  longint filled_at [QUAD_DEV];
  longint held_at [QUAD_DEV];
  longint scanned_at;

  initial begin
    path      = parent_of($sformatf("%m"));
    partition = add_partition(path);
    live      = 1'b0;
  end

  always @(posedge clk_core) begin
    live         = rst_core_n;
    enable_taken = cfg_dev_enable;
    credit_taken = drn_credit;
    scan_taken   = scan_en;
  end

  task automatic clear();
    edge_number = 0;
    credits     = CREDITS;
    scanned_at  = LONG_AGO;
    for (int b = 0; b < NUM_BANK; b++)
      last_grant[b] = -1;
    for (int d = 0; d < QUAD_DEV; d++) begin
      skid[d]          = 0;
      write_entry[d]   = 0;
      read_entry[d]    = 0;
      ring[d]          = 0;
      written[d]       = 0;
      drained[d]       = 0;
      grants_passed[d] = 0;
      reads_passed[d]  = 0;
      enabled_at[d]    = LONG_AGO;
      failed_at[d]     = LONG_AGO;
      filled_at[d]     = LONG_AGO;
      held_at[d]       = LONG_AGO;
    end
  endtask

  always @(negedge clk_core) begin
    bit [QUAD_DEV-1:0] write;
    bit [QUAD_DEV-1:0] read;
    bit [QUAD_DEV-1:0] request;
    bit [QUAD_DEV-1:0] eligible;
    bit [QUAD_DEV-1:0] starving;
    bit [QUAD_DEV-1:0] pushed;
    bit [QUAD_DEV-1:0] bypass;
    int                write_bank [QUAD_DEV];
    int                read_bank [QUAD_DEV];
    longint            n;

    if (!rst_core_n || !live) begin
      clear();
    end else begin
      edge_number++;
      n = edge_number;

      // accesses at this edge
      write = bank_write[partition];
      read  = bank_read[partition];
      if (bank_accesses[partition] != $countones(write) + $countones(read) || $countones(read) > 1)
        $error("partition %s: %0d bank accesses at one edge, writes for %b and reads for %b",
               path, bank_accesses[partition], write, read);

      // each requested bank that the drain does not read goes round-robin
      for (int d = 0; d < QUAD_DEV; d++) begin
        request[d]    = skid[d] > 0 && ring[d] < RING_RECORDS;
        write_bank[d] = (written[d] + d) % NUM_BANK;
        read_bank[d]  = (drained[d] + d) % NUM_BANK;
        if (write[d] && !request[d])
          $error("partition %s: local device %0d written to a bank with %0d records in its skid and %0d in its ring",
                 path, d, skid[d], ring[d]);
      end
      for (int b = 0; b < NUM_BANK; b++) begin
        bit [QUAD_DEV-1:0] asking;
        bit [QUAD_DEV-1:0] granted;
        bit                taken;
        int                next;
        taken = 1'b0;
        for (int d = 0; d < QUAD_DEV; d++) begin
          asking[d]  = request[d] && write_bank[d] == b;
          granted[d] = write[d] && write_bank[d] == b;
          taken      = taken || (read[d] && read_bank[d] == b);
        end
        if (asking != '0 && granted == '0 && !taken)
          $error("partition %s: bank %0d neither written nor read while local devices %b request it", path, b, asking);
        if (granted != '0 && (granted & ~asking) == '0 && last_grant[b] >= 0) begin
          next = last_grant[b];
          do
            next = (next + 1) % QUAD_DEV;
          while (!asking[next]);
          if (!granted[next])
            $error("partition %s: bank %0d granted to local devices %b after device %0d, with %b requesting",
                   path, b, granted, last_grant[b], asking);
        end
        for (int d = 0; d < QUAD_DEV; d++)
          if (granted[d])
            last_grant[b] = d;
      end

      // no device waits for more than GRANT_BOUND grants to others
      for (int d = 0; d < QUAD_DEV; d++) begin
        bit other;
        other = 1'b0;
        for (int e = 0; e < QUAD_DEV; e++)
          if (e != d && write[e] && write_bank[e] == write_bank[d])
            other = 1'b1;
        if (!request[d] || write[d])
          grants_passed[d] = 0;
        else if (other)
          grants_passed[d]++;
        if (grants_passed[d] > GRANT_BOUND)
          $error("partition %s: local device %0d waits for bank %0d after %0d grants to other devices",
                 path, d, write_bank[d], grants_passed[d]);
      end

      // drain reads and DRAIN_WAIT
      for (int d = 0; d < QUAD_DEV; d++) begin
        eligible[d] = ring[d] > 0 && credits != 0;
        starving[d] = eligible[d] && reads_passed[d] >= DRAIN_WAIT;
        if (read[d] && !eligible[d])
          $error("partition %s: drain read for local device %0d with %0d records in its ring and %0d credits",
                 path, d, ring[d], credits);
      end
      if (starving != '0 && (read & starving) == '0)
        $error("partition %s: local devices %b passed over for %0d cycles, but the drain read %b",
               path, starving, DRAIN_WAIT, read);
      for (int d = 0; d < QUAD_DEV; d++)
        for (int e = 0; e < QUAD_DEV; e++)
          if (read[d] && !starving[d] && request[e] && write_bank[e] == read_bank[d])
            $error("partition %s: drain read bank %0d for local device %0d ahead of the writer of device %0d",
                   path, read_bank[d], d, e);
      // a plain read of another device, made while none starves, leaves the count as it is
      for (int d = 0; d < QUAD_DEV; d++) begin
        if (!eligible[d] || read[d])
          reads_passed[d] = 0;
        else if (read == '0 || starving != '0)
          reads_passed[d]++;
        if (reads_passed[d] > READ_BOUND)
          $error("partition %s: local device %0d passed over in %0d cycles without a plain read of another device, with records in its ring and a credit",
                 path, d, reads_passed[d]);
      end

      // channel clock gates, decided from the state two edges earlier
      if (channel_probes[partition] != 0 && channel_probes[partition] != QUAD_DEV && n == GATE_START)
        $error("partition %s: %0d of its %0d channel clock gates report", path, channel_probes[partition], QUAD_DEV);
      for (int d = 0; d < QUAD_DEV; d++) begin
        bit open;
        bit closed;
        open   = enabled_at[d] >= n - 1 - GATE_LINGER || filled_at[d] == n - 2 || held_at[d] == n - 2;
        closed = enabled_at[d] < n - 1 - GATE_LINGER && failed_at[d] < n - 3 && filled_at[d] < n - 3
                 && held_at[d] < n - 3 - HOLD_HIST && scanned_at < n - 3;
        if (n >= GATE_START && channel_edge[partition][d]) begin
          if (open && !channel_passed[partition][d])
            $error("partition %s: channel %0d clock stopped at edge %0d, %0d edges after its enable was last taken",
                   path, d, n, n - enabled_at[d]);
          if (closed && channel_passed[partition][d])
            $error("partition %s: channel %0d clock ran at edge %0d while idle for %0d edges",
                   path, d, n, n - enabled_at[d]);
        end
      end

      // body gates, from push and the write pointer alone. a record that goes
      // straight to the head is also written to the body, and the pointer stays.
      if (n == GATE_START && (channel_probes[partition] != 0 || body_probes[partition] != 0)
          && body_probes[partition] != QUAD_DEV * BODY_DEPTH)
        $error("partition %s: %0d of its %0d body clock gates report", path, body_probes[partition], QUAD_DEV * BODY_DEPTH);
      for (int d = 0; d < QUAD_DEV; d++) begin
        bit [BODY_DEPTH-1:0] expected;
        pushed[d] = evt_fail[d] && !evt_drop[d];
        bypass[d] = pushed[d] && (skid[d] == 0 || (skid[d] == 1 && write[d]));
        expected  = pushed[d] ? BODY_DEPTH'(1) << write_entry[d] : '0;
        if (body_probes[partition] != 0 && body_passed[partition][d] != expected)
          $error("partition %s: channel %0d body gates passed %b at edge %0d, with a push %b, a write %b and the write pointer at %0d",
                 path, d, body_passed[partition][d], n, pushed[d], write[d], write_entry[d]);
      end

      // skid registers against the occupancy and pointers rebuilt from the ports
      if (n == GATE_START && skid_probes[partition] != 0 && skid_probes[partition] != QUAD_DEV)
        $error("partition %s: %0d of its %0d skid probes report", path, skid_probes[partition], QUAD_DEV);
      for (int d = 0; d < QUAD_DEV; d++)
        if (skid_taken[partition][d]
            && (skid_count[partition][d] != skid[d] || skid_write[partition][d] != write_entry[d]
                || skid_read[partition][d] != read_entry[d]))
          $error("partition %s: channel %0d skid at occupancy %0d, write pointer %0d and read pointer %0d before edge %0d, where %0d, %0d and %0d are due",
                 path, d, skid_count[partition][d], skid_write[partition][d], skid_read[partition][d], n,
                 skid[d], write_entry[d], read_entry[d]);

      // the state after this edge
      for (int d = 0; d < QUAD_DEV; d++) begin
        if (pushed[d] && !bypass[d])
          write_entry[d] = (write_entry[d] + 1) % BODY_DEPTH;
        if (write[d] && skid[d] > 1)
          read_entry[d] = (read_entry[d] + 1) % BODY_DEPTH;
        skid[d]    += int'(pushed[d]) - int'(write[d]);
        ring[d]    += int'(write[d]) - int'(read[d]);
        written[d] += int'(write[d]);
        drained[d] += int'(read[d]);
        if (enable_taken[d])
          enabled_at[d] = n;
        if (evt_fail[d])
          failed_at[d] = n;
        if (skid[d] > 0)
          filled_at[d] = n;
        if (dev_hold[d])
          held_at[d] = n;
      end
      credits += int'(credit_taken) - int'(read != '0);
      if (scan_taken)
        scanned_at = n;
      if (credits < 0 || credits > CREDITS)
        $error("partition %s: %0d credits after the edge", path, credits);
    end

    bank_write[partition]     = '0;
    bank_read[partition]      = '0;
    bank_accesses[partition]  = 0;
    channel_edge[partition]   = '0;
    channel_passed[partition] = '0;
    skid_taken[partition]     = '0;
    for (int d = 0; d < QUAD_DEV; d++)
      body_passed[partition][d] = '0;
  end

endmodule

// the top's gate-level netlist flattens the clock root, so these checks run
// only where the top is RTL
module cfm_region_checks
  import cfm_pkg::*;
(
  input logic                clk_core,
  input logic                rst_core_n,
  input logic                scan_en,
  input logic                test_mode,
  input logic [NUM_DEV-1:0]  dev_enable,
  input logic [NUM_QUAD-1:0] quad_busy,
  input logic [NUM_QUAD-1:0] drain_busy,
  input logic [NUM_QUAD-1:0] clk_quad
);

  localparam int GATE_START = RESET_SETTLE + 4;
  localparam longint LONG_AGO = -1000;

  bit                live;
  bit [NUM_QUAD-1:0] on_taken;
  bit [NUM_QUAD-1:0] busy_taken;
  bit                test_taken;
  bit [NUM_QUAD-1:0] passed;

  longint edge_number;
  longint enabled_at [NUM_QUAD];
  bit [NUM_QUAD-1:0] busy_before;
  bit                test_before;

  initial live = 1'b0;

  always @(posedge clk_core) begin
    live       = rst_core_n;
    test_taken = scan_en || test_mode;
    for (int q = 0; q < NUM_QUAD; q++) begin
      on_taken[q]   = |dev_enable[q*QUAD_DEV +: QUAD_DEV];
      busy_taken[q] = quad_busy[q] || drain_busy[q];
    end
  end

  for (genvar q = 0; q < NUM_QUAD; q++) begin : g_pass
    always @(posedge clk_quad[q])
      passed[q] = 1'b1;
  end

  always @(negedge clk_core) begin
    if (!rst_core_n || !live) begin
      edge_number = 0;
      busy_before = '0;
      test_before = 1'b0;
      for (int q = 0; q < NUM_QUAD; q++)
        enabled_at[q] = LONG_AGO;
    end else begin
      edge_number++;
      for (int q = 0; q < NUM_QUAD; q++) begin
        bit open;
        open = enabled_at[q] >= edge_number - 1 - GATE_LINGER || busy_before[q];
        if (edge_number >= GATE_START && !test_before) begin
          if (open && !passed[q])
            $error("region %0d: clock stopped at edge %0d, %0d edges after a device was last enabled, busy %b",
                   q, edge_number, edge_number - enabled_at[q], busy_before[q]);
          if (!open && passed[q])
            $error("region %0d: clock ran at edge %0d, idle for %0d edges", q, edge_number, edge_number - enabled_at[q]);
        end
        if (on_taken[q])
          enabled_at[q] = edge_number;
      end
      busy_before = busy_taken;
      test_before = test_taken;
    end
    passed = '0;
  end

endmodule

// the top's counter gates, judged from the gated clocks that cfm_counters
// declares, so these checks run only where the top is RTL
module cfm_counter_checks
  import cfm_pkg::*;
(
  input logic                  clk,
  input logic                  rst_sync_n,
  input logic                  scan_en,
  input logic                  write_strobe,
  input logic [REG_AW-3:0]     write_word,
  input logic [NUM_DEV-1:0]    evt_fail,
  input logic [NUM_DEV-1:0]    evt_drop,
  input logic [NUM_DEV-1:0]    evt_skip,
  input logic [FIFO_PTR_W-1:0] accepted_inc,
  input logic                  discard_valid,
  input logic [NUM_DEV-1:0]    fail_clk,
  input logic [NUM_DEV-1:0]    drop_clk,
  input logic [NUM_DEV-1:0]    skip_clk,
  input logic                  upload_clk,
  input logic                  discard_clk
);

  localparam int COUNTERS = 3 * NUM_DEV + 2;
  localparam int UPLOAD   = 3 * NUM_DEV;
  localparam int DISCARD  = 3 * NUM_DEV + 1;

  bit                   started;
  bit                   judged;
  logic                 strobe_before;
  logic [COUNTERS-1:0]  wanted;
  bit   [COUNTERS-1:0]  passed;
  longint               edge_number;
  longint               passes;

  // register words as the interface chapter maps them
  function automatic logic [REG_AW-3:0] word_of(int counter);
    if (counter == UPLOAD)
      return 10'h005;
    if (counter == DISCARD)
      return 10'h006;
    return 10'h040 + 10'(counter / NUM_DEV * 16 + counter % NUM_DEV);
  endfunction

  function automatic string name_of(int counter);
    if (counter == UPLOAD)
      return "UPLOAD_COUNT";
    if (counter == DISCARD)
      return "DISCARD_COUNT";
    case (counter / NUM_DEV)
      0:       return $sformatf("FAIL_COUNT[%0d]", counter % NUM_DEV);
      1:       return $sformatf("DROP_COUNT[%0d]", counter % NUM_DEV);
      default: return $sformatf("SKIP_COUNT[%0d]", counter % NUM_DEV);
    endcase
  endfunction

  initial begin
    started     = 1'b0;
    judged      = 1'b0;
    edge_number = 0;
    passes      = 0;
  end

  final
    $display("counter gates: %0d of %0d counter edges passed in %0d edges from the first core reset",
             passes, edge_number * COUNTERS, edge_number);

  always @(posedge clk) begin
    logic [COUNTERS-1:0] event_taken;
    logic                write_taken;
    event_taken = {discard_valid, accepted_inc != '0, evt_skip, evt_drop, evt_fail};
    write_taken = write_strobe && !strobe_before;
    for (int c = 0; c < COUNTERS; c++)
      wanted[c] = event_taken[c] || (write_taken && write_word == word_of(c)) || !rst_sync_n || scan_en;
    started       = started || rst_sync_n === 1'b0;
    judged        = started;
    strobe_before = write_strobe;
  end

  for (genvar d = 0; d < NUM_DEV; d++) begin : g_pass
    always @(posedge fail_clk[d])
      passed[d] = 1'b1;
    always @(posedge drop_clk[d])
      passed[NUM_DEV + d] = 1'b1;
    always @(posedge skip_clk[d])
      passed[2 * NUM_DEV + d] = 1'b1;
  end

  always @(posedge upload_clk)
    passed[UPLOAD] = 1'b1;

  always @(posedge discard_clk)
    passed[DISCARD] = 1'b1;

  always @(negedge clk) begin
    if (judged) begin
      edge_number++;
      passes += $countones(passed);
      if ($isunknown(wanted))
        $error("counter gates: enables unknown at edge %0d after the core reset, %b", edge_number, wanted);
      for (int c = 0; c < COUNTERS; c++) begin
        if (wanted[c] === 1'b1 && !passed[c])
          $error("counter gates: %s clock stopped at edge %0d with an event, a write or the core reset before it",
                 name_of(c), edge_number);
        if (wanted[c] === 1'b0 && passed[c])
          $error("counter gates: %s clock ran at edge %0d with no event, write or core reset before it",
                 name_of(c), edge_number);
      end
    end
    passed = '0;
  end

endmodule

bind cfm_quad cfm_quad_checks u_quad_checks (
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .scan_en        (scan_en),
  .cfg_dev_enable (cfg_dev_enable),
  .dev_hold       (dev_hold),
  .drn_credit     (drn_credit),
  .evt_fail       (evt_fail),
  .evt_drop       (evt_drop)
);

bind sg13g2_slgcp_1 cfm_gate_probe u_gate_probe (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind cfm_dev_channel cfm_skid_probe u_skid_probe (
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .push         (push),
  .pop          (pop),
  .record       (record),
  .head_q       (head_q),
  .head_valid_q (head_valid_q),
  .full_q       (full_q),
  .count_q      (count_q),
  .write_ptr_q  (write_ptr_q),
  .read_ptr_q   (read_ptr_q),
  .body         (body)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist cfm_bank_probe u_bank_probe (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR)
);

bind cfm_clock_root cfm_region_checks u_region_checks (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .dev_enable (dev_enable),
  .quad_busy  (quad_busy),
  .drain_busy (drain_busy),
  .clk_quad   (clk_quad)
);

bind cfm_counters cfm_counter_checks u_counter_checks (
  .clk           (clk),
  .rst_sync_n    (rst_sync_n),
  .scan_en       (scan_en),
  .write_strobe  (write_strobe),
  .write_word    (write_word),
  .evt_fail      (evt_fail),
  .evt_drop      (evt_drop),
  .evt_skip      (evt_skip),
  .accepted_inc  (accepted_inc),
  .discard_valid (discard_valid),
  .fail_clk      (fail_clk),
  .drop_clk      (drop_clk),
  .skip_clk      (skip_clk),
  .upload_clk    (upload_clk),
  .discard_clk   (discard_clk)
);
