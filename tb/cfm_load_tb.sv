`timescale 1ns/1ps

module cfm_load_tb;
  import cfm_pkg::*;

  localparam bit [11:0] REG_DEV_ENABLE = 12'h004;
  localparam bit [11:0] REG_HOLD_REACT = 12'h008;
  localparam bit [11:0] REG_STATUS     = 12'h010;
  localparam bit [11:0] REG_UPLOAD     = 12'h014;
  localparam bit [11:0] REG_DISCARD    = 12'h018;
  localparam bit [11:0] REG_FAIL       = 12'h100;
  localparam bit [11:0] REG_DROP       = 12'h140;
  localparam bit [11:0] REG_SKIP       = 12'h180;

  localparam int SHORT_WINDOW = 400;
  localparam int LONG_WINDOW  = 4000;
  localparam int DRAIN_IDLE   = 2000;

  // ports
  logic                     clk_core = 1'b0;
  logic                     clk_cfg = 1'b0;
  logic                     clk_up = 1'b0;
  logic                     scan_clk = 1'b0;
  logic                     rst_core_n = 1'b0;
  logic                     rst_cfg_n = 1'b0;
  logic                     rst_up_n = 1'b0;
  logic                     test_mode = 1'b0;
  logic                     scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;
  logic [NUM_DEV*CAP_W-1:0] dev_cap = '0;
  logic [NUM_DEV-1:0]       dev_hold;
  logic [CAP_W-1:0]         exp_data = '0;
  logic [CAP_W-1:0]         exp_mask = '0;
  logic [ADDR_W-1:0]        exp_addr = '0;
  logic                     exp_valid = 1'b0;
  logic [UP_W-1:0]          up_data;
  logic                     up_valid;
  logic                     up_ready = 1'b1;
  logic [REG_AW-1:0]        axil_awaddr = '0;
  logic                     axil_awvalid = 1'b0;
  logic                     axil_awready;
  logic [31:0]              axil_wdata = '0;
  logic [3:0]               axil_wstrb = '0;
  logic                     axil_wvalid = 1'b0;
  logic                     axil_wready;
  logic [1:0]               axil_bresp;
  logic                     axil_bvalid;
  logic                     axil_bready = 1'b1;
  logic [REG_AW-1:0]        axil_araddr = '0;
  logic                     axil_arvalid = 1'b0;
  logic                     axil_arready;
  logic [31:0]              axil_rdata;
  logic [1:0]               axil_rresp;
  logic                     axil_rvalid;
  logic                     axil_rready = 1'b1;

  cfm_top dut (.*);

  string  case_name;
  real    period_ns = 7.5;
  int     react;
  int     failures = 0;
  longint cycle = 0;
  longint response_cycle;
  event   core_drive, core_sample, cfg_drive, cfg_sample, up_sample;

  task automatic fail(string text);
    failures++;
    if (failures <= 40)
      $display("LOAD FAIL %s: %s", case_name, text);
  endtask

  // clk_cfg rises with every other clk_core edge
  initial begin
    bit cfg_phase;
    cfg_phase = 1'b0;
    #(1.0);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = !cfg_phase;
      #(period_ns / 4.0);
      cycle++;
      -> core_drive;
      if (!cfg_phase)
        -> cfg_drive;
      #(period_ns / 4.0);
      clk_core = 1'b0;
      #(period_ns / 4.0);
      -> core_sample;
      if (cfg_phase)
        -> cfg_sample;
      #(period_ns / 4.0);
      cfg_phase = !cfg_phase;
    end
  end

  initial begin
    #(3.7);
    forever begin
      clk_up = 1'b1;
      #(5.0);
      clk_up = 1'b0;
      #(4.0);
      -> up_sample;
      #(1.0);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(core_drive);
  endtask

  // AXI4-Lite master, started at a clk_cfg drive point
  task automatic axi_write(bit [11:0] addr, bit [31:0] data, output bit [1:0] resp,
                           output bit in_reset, output bit answered);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    answered = 1'b0;
    axil_awaddr  = addr;
    axil_awvalid = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_wvalid  = 1'b1;
    repeat (200) begin
      @(cfg_sample);
      aw_done |= axil_awvalid && axil_awready === 1'b1;
      w_done  |= axil_wvalid && axil_wready === 1'b1;
      if (axil_bvalid === 1'b1) begin
        response_cycle = cycle;
        resp     = axil_bresp;
        in_reset = !rst_core_n;
        answered = aw_done && w_done;
        if (!answered)
          fail($sformatf("write response at %h before its address and data were taken", addr));
        break;
      end
      @(cfg_drive);
      axil_awvalid = !aw_done;
      axil_wvalid  = !w_done;
    end
    @(cfg_drive);
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    if (!answered)
      fail($sformatf("write to %h got no response", addr));
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data);
    bit done  = 1'b0;
    bit taken = 1'b0;
    data = '0;
    axil_araddr  = addr;
    axil_arvalid = 1'b1;
    repeat (200) begin
      @(cfg_sample);
      taken |= axil_arvalid && axil_arready === 1'b1;
      if (axil_rvalid === 1'b1) begin
        if (axil_rresp !== 2'b00)
          fail($sformatf("read response %b at %h", axil_rresp, addr));
        data = axil_rdata;
        done = 1'b1;
        break;
      end
      @(cfg_drive);
      axil_arvalid = !taken;
    end
    @(cfg_drive);
    axil_arvalid = 1'b0;
    if (!done)
      fail($sformatf("read of %h got no data", addr));
  endtask

  task automatic write(bit [11:0] addr, bit [31:0] data);
    bit [1:0] resp;
    bit       in_reset;
    bit       answered;
    @(cfg_drive);
    axi_write(addr, data, resp, in_reset, answered);
    if (answered && resp !== 2'b00)
      fail($sformatf("write response %b at %h", resp, addr));
  endtask

  task automatic read(bit [11:0] addr, output bit [31:0] data);
    @(cfg_drive);
    axi_read(addr, data);
  endtask

  task automatic expect_read(bit [11:0] addr, longint expected, string what);
    bit [31:0] value;
    read(addr, value);
    if (value != 32'(expected))
      fail($sformatf("%s read %0d, expected %0d", what, value, expected));
  endtask

  // power-up in the integration order
  task automatic power_up();
    bit [31:0] status;
    core_cycles(16);
    @(cfg_drive);
    rst_cfg_n = 1'b1;
    @(negedge clk_up);
    rst_up_n = 1'b1;
    @(core_drive);
    rst_core_n = 1'b1;
    core_cycles(RESET_SETTLE + 4);
    if (dev_hold !== '0)
      fail($sformatf("dev_hold %h still set %0d cycles after the core reset", dev_hold, RESET_SETTLE + 4));
    status = 32'h10;
    for (int i = 0; i < 50 && status[4]; i++)
      read(REG_STATUS, status);
    if (status[4])
      fail("STATUS bit 4 did not fall after power-up");
  endtask

  // stimulus and scoreboard
  int               words_left = 0;
  int               stream_length = 0;
  bit [NUM_DEV-1:0] failing;
  bit [NUM_DEV-1:0] history [HOLD_HIST];
  bit [ADDR_W-1:0]  address = '0;
  longint           first_word = -1;
  longint           first_hold = -1;
  int               first_hold_dev;
  bit [ADDR_W-1:0]  expected [NUM_DEV][$];
  longint           words_failed [NUM_DEV] = '{default: 0};
  longint           words_stopped [NUM_DEV] = '{default: 0};
  longint           records_taken [NUM_DEV] = '{default: 0};
  longint           last_take;

  // measurement windows from the first failing word
  longint held [2] = '{default: 0};
  longint writes [2] = '{default: 0};
  longint reads [2] = '{default: 0};

  initial
    foreach (history[i])
      history[i] = '1;

  // a word presented in cycle m is stopped when H(m-1-R) was 1
  always @(core_drive) begin
    bit [CAP_W-1:0] data;
    exp_valid = words_left > 0;
    if (words_left > 0) begin
      words_left--;
      if (first_word < 0)
        first_word = cycle;
      data      = $urandom;
      exp_data  = data;
      exp_mask  = '1;
      exp_addr  = address;
      for (int d = 0; d < NUM_DEV; d++) begin
        dev_cap[CAP_W*d +: CAP_W] = failing[d] ? ~data : data;
        if (history[react][d])
          words_stopped[d]++;
        else if (failing[d]) begin
          expected[d].push_back(address);
          words_failed[d]++;
        end
      end
      address++;
    end
  end

  // bank write enables and drain reads are read inside the partitions, for the figures alone
  function automatic int bank_writes();
    return $countones(dut.u_quad0.bank_write) + $countones(dut.u_quad1.bank_write) +
           $countones(dut.u_quad2.bank_write) + $countones(dut.u_quad3.bank_write);
  endfunction

  function automatic int drain_reads();
    return $countones(dut.u_quad0.bank_read) + $countones(dut.u_quad1.bank_read) +
           $countones(dut.u_quad2.bank_read) + $countones(dut.u_quad3.bank_read);
  endfunction

  always @(core_sample) begin
    longint age;
    for (int i = HOLD_HIST - 1; i > 0; i--)
      history[i] = history[i-1];
    history[0] = dev_hold;
    if (first_word >= 0) begin
      age = cycle - first_word;
      if (age < stream_length && first_hold < 0 && dev_hold != '0) begin
        first_hold = age;
        for (int d = NUM_DEV - 1; d >= 0; d--)
          if (dev_hold[d])
            first_hold_dev = d;
      end
      foreach (held[w])
        if (age < ((w == 0) ? SHORT_WINDOW : LONG_WINDOW)) begin
          held[w]   += $countones(dev_hold);
          writes[w] += bank_writes();
          reads[w]  += drain_reads();
        end
    end
  end

  // the local devices of each partition's records, in the order taken at the upload port
  int order_seen [NUM_QUAD][$];

  // upload sink, up_ready held at 1
  always @(up_sample)
    if (rst_up_n && up_valid === 1'b1 && up_ready) begin
      int d;
      d = int'(up_data[UP_W-1 -: 4]);
      records_taken[d]++;
      order_seen[d / QUAD_DEV].push_back(d % QUAD_DEV);
      last_take = cycle;
      if (expected[d].size() == 0)
        fail($sformatf("record %h of device %0d matches no failing word", up_data, d));
      else if (up_data[REC_W-1 -: ADDR_W] != expected[d][0] || up_data[CAP_W-1:0] != '1)
        fail($sformatf("record %h, expected address %h with every bit failing", up_data, expected[d][0]));
      if (expected[d].size() > 0)
        void'(expected[d].pop_front());
    end

  task automatic print_figures(int w);
    int window;
    window = (w == 0) ? SHORT_WINDOW : LONG_WINDOW;
    $display("LOAD FIGURE %s window=%0d writes_per_cycle=%0.2f drain_reads_per_cycle=%0.2f held_pct=%0.1f",
             case_name, window, real'(writes[w]) / window, real'(reads[w]) / window,
             100.0 * real'(held[w]) / (window * NUM_DEV));
  endtask

  // every failing word becomes exactly one record, and the counters agree
  task automatic drain_and_balance();
    longint owed;
    longint taken;
    last_take = cycle;
    do begin
      core_cycles(100);
      owed = 0;
      foreach (expected[d])
        owed += expected[d].size();
    end while (owed > 0 && cycle - last_take < DRAIN_IDLE);
    core_cycles(50);
    taken = 0;
    for (int d = 0; d < NUM_DEV; d++) begin
      if (expected[d].size() > 0)
        fail($sformatf("device %0d: %0d failing words gave no record", d, expected[d].size()));
      expect_read(REG_FAIL + 12'(4 * d), words_failed[d], $sformatf("FAIL_COUNT[%0d]", d));
      expect_read(REG_DROP + 12'(4 * d), 0, $sformatf("DROP_COUNT[%0d]", d));
      expect_read(REG_SKIP + 12'(4 * d), words_stopped[d], $sformatf("SKIP_COUNT[%0d]", d));
      taken += records_taken[d];
    end
    expect_read(REG_UPLOAD, taken, "UPLOAD_COUNT");
    expect_read(REG_DISCARD, 0, "DISCARD_COUNT");
    $display("LOAD RECORDS %s taken=%0d", case_name, taken);
  endtask

  // all devices enabled, sequencers reacting in R cycles
  task automatic run_stream(int length);
    write(REG_HOLD_REACT, react);
    expect_read(REG_HOLD_REACT, react, "HOLD_REACT");
    write(REG_DEV_ENABLE, 32'hFFFF);
    // the enable takes effect up to 12 cycles after the response, and words before
    // that may or may not be compared, so the stream starts after it
    core_cycles(13);
    stream_length = length;
    words_left    = length;
    wait (words_left == 0);
  endtask

  task automatic hold_case();
    failing = 16'h7777;
    run_stream(SHORT_WINDOW);
    print_figures(0);
    if (first_hold >= 0 && first_hold < SHORT_WINDOW)
      fail($sformatf("dev_hold[%0d] rose in clk_core cycle %0d, %0d cycles after the first failing word, with ring and FIFO room",
                     first_hold_dev, first_word + first_hold, first_hold));
    $display("LOAD HOLD %s react=%0d first_word_cycle=%0d first_hold=%0d held_pct=%0.1f", case_name, react, first_word,
             first_hold, 100.0 * real'(held[0]) / (SHORT_WINDOW * NUM_DEV));
    drain_and_balance();
  endtask

  task automatic load_case();
    failing = '1;
    run_stream(LONG_WINDOW);
    print_figures(0);
    print_figures(1);
    $display("LOAD HOLD %s react=%0d first_hold=%0d", case_name, react, first_hold);
    drain_and_balance();
    foreach (records_taken[d])
      if (records_taken[d] == 0)
        fail($sformatf("no record of device %0d reached the upload port", d));
  endtask

  // a write to a clk_core register presented while rst_core_n is applied
  task automatic reset_write(bit [11:0] addr, string name);
    bit [1:0]  resp;
    bit        in_reset;
    bit        answered;
    bit [31:0] value;
    longint    release_cycle;
    longint    read_cycle;
    @(cfg_drive);
    rst_core_n = 1'b0;
    repeat (2) @(cfg_drive);
    fork
      axi_write(addr, 32'h0000_1234, resp, in_reset, answered);
      begin
        repeat (6) @(cfg_drive);
        rst_core_n    = 1'b1;
        release_cycle = cycle;
        // an even count, so the read starts on a clk_cfg edge
        core_cycles(RESET_SETTLE + 8);
        read_cycle = cycle;
        axi_read(addr, value);
      end
    join
    $display("LOAD WRITE %s %s answered=%0d response=%b during_reset=%0d response_after_release=%0d read_after_release=%0d read=%h",
             case_name, name, answered, resp, in_reset, response_cycle - release_cycle, read_cycle - release_cycle, value);
    if (answered && resp !== 2'b00)
      fail($sformatf("%s write answered %b", name, resp));
    if (answered && in_reset && value != 32'h0000_1234)
      fail($sformatf("%s write answered OKAY while rst_core_n was applied and lost, read %h", name, value));
    else if (value != 32'h0000_1234)
      fail($sformatf("%s read %h after the core reset, expected 00001234", name, value));
    core_cycles(RESET_SETTLE + 4);
    if (dev_hold !== '0)
      fail($sformatf("dev_hold %h still set after the core reset", dev_hold));
  endtask

  task automatic core_reset_case();
    react = HOLD_REACT_MAX;
    write(REG_HOLD_REACT, react);
    write(REG_DEV_ENABLE, 32'hFFFF);
    core_cycles(16);
    reset_write(REG_FAIL, "FAIL_COUNT[0]");
    // UPLOAD_COUNT is RW and cleared by the core reset, so it takes the same check
    reset_write(REG_UPLOAD, "UPLOAD_COUNT");
  endtask

  // The kind of each partition's first four drain reads in a phase of drain_order, read inside the
  // partitions only to show that the stimulus gives the reads that the phase is named for.
  bit [NUM_QUAD-1:0] read_issue_now;
  bit [NUM_QUAD-1:0] plain_read_now;
  int                watch_reads [NUM_QUAD];
  int                watch_plain [NUM_QUAD];

  assign read_issue_now = {dut.u_quad3.u_drain.read_issue, dut.u_quad2.u_drain.read_issue,
                           dut.u_quad1.u_drain.read_issue, dut.u_quad0.u_drain.read_issue};
  assign plain_read_now = {dut.u_quad3.u_drain.plain_read, dut.u_quad2.u_drain.plain_read,
                           dut.u_quad1.u_drain.plain_read, dut.u_quad0.u_drain.plain_read};

  always @(core_sample)
    for (int q = 0; q < NUM_QUAD; q++)
      if (read_issue_now[q] === 1'b1 && watch_reads[q] < QUAD_DEV) begin
        watch_reads[q]++;
        watch_plain[q] += int'(plain_read_now[q] === 1'b1);
      end

  task automatic watch_start();
    foreach (watch_reads[q]) begin
      watch_reads[q] = 0;
      watch_plain[q] = 0;
    end
  endtask

  task automatic watch_check(string phase, bit plain);
    foreach (watch_reads[q])
      if (watch_reads[q] != QUAD_DEV || watch_plain[q] != (plain ? QUAD_DEV : 0))
        fail($sformatf("%s: stimulus gave partition %0d %0d plain reads among its first %0d, expected %0d", phase, q,
                       watch_plain[q], watch_reads[q], plain ? QUAD_DEV : 0));
  endtask

  // The drain's order between the local devices of a partition (interface chapter, Drain and
  // credits): both choices take the first device after the one read last in the order
  // 0, 1, 2, 3, 0. Each phase starts with every ring empty and the stripes aligned.
  task automatic present(bit [NUM_DEV-1:0] mask, int count);
    @(core_drive);
    failing    = mask;
    words_left = count;
    wait (words_left == 0);
  endtask

  // until every failing word has reached the upload port, then until the credits are back
  task automatic settle(string phase);
    longint owed;
    longint start;
    start = cycle;
    do begin
      core_cycles(10);
      owed = 0;
      foreach (expected[d])
        owed += expected[d].size();
    end while (owed > 0 && cycle - start < DRAIN_IDLE);
    if (owed > 0)
      fail($sformatf("%s: %0d failing words gave no record in %0d cycles", phase, owed, DRAIN_IDLE));
    core_cycles(40);
  endtask

  function automatic string device_list(int devices [$]);
    string text;
    text = "";
    foreach (devices[i])
      if (i < 8)
        text = {text, (i == 0) ? "" : " ", $sformatf("%0d", devices[i])};
    if (devices.size() > 8)
      text = {text, $sformatf(" and %0d more", devices.size() - 8)};
    return text;
  endfunction

  // the first `count` records of each partition since the phase began against `wanted`,
  // where wanted[q] lists local devices and an entry of -1 means any device
  task automatic check_order(string phase, int wanted [NUM_QUAD][$]);
    for (int q = 0; q < NUM_QUAD; q++) begin
      int seen [$];
      bit wrong;
      seen  = order_seen[q];
      wrong = seen.size() < wanted[q].size();
      for (int i = 0; i < wanted[q].size() && !wrong; i++)
        wrong = wanted[q][i] != seen[i];
      if (wrong)
        fail($sformatf("%s: partition %0d took local devices %s, expected %s first", phase, q, device_list(seen),
                       device_list(wanted[q])));
      else
        $display("LOAD ORDER %s partition %0d: %s", phase, q, device_list(seen));
      order_seen[q].delete();
    end
  endtask

  task automatic drain_order_case();
    int wanted [NUM_QUAD][$];
    react = 0;
    write(REG_HOLD_REACT, react);
    write(REG_DEV_ENABLE, 32'hFFFF);
    core_cycles(13);
    foreach (order_seen[q])
      order_seen[q].delete();
    // One word on which all sixteen fail: the four records of a partition land at one edge in four
    // banks and no writer follows, so every read is a plain read. The start is free after reset,
    // the direction is not.
    watch_start();
    present('1, 1);
    settle("after reset");
    watch_check("after reset", 1'b1);
    for (int q = 0; q < NUM_QUAD; q++) begin
      int seen [$];
      seen = order_seen[q];
      if (seen.size() != QUAD_DEV)
        fail($sformatf("after reset: partition %0d took %0d records, expected %0d", q, seen.size(), QUAD_DEV));
      else begin
        for (int i = 1; i < QUAD_DEV; i++)
          if (seen[i] != (seen[0] + i) % QUAD_DEV) begin
            fail($sformatf("after reset: partition %0d took local devices %s, not in the order 0, 1, 2, 3, 0",
                           q, device_list(seen)));
            break;
          end
        $display("LOAD ORDER after reset partition %0d: %s", q, device_list(seen));
      end
      order_seen[q].delete();
    end
    // From each device read last: that device alone fails on four words, which keeps the stripes
    // aligned, then the four fail on one word (plain reads) or on sixteen (every bank has a
    // writer, no plain read is possible, the four waits reach DRAIN_WAIT together and the first
    // four reads are priority reads).
    for (int burst = 0; burst < 2; burst++)
      for (int j = 0; j < QUAD_DEV; j++) begin
        bit [NUM_DEV-1:0] lone;
        string            kind;
        kind = burst ? "priority" : "plain";
        lone = '0;
        for (int q = 0; q < NUM_QUAD; q++) begin
          int last;
          last = (j + q) % QUAD_DEV;
          lone[QUAD_DEV * q + last] = 1'b1;
          wanted[q] = '{};
          for (int i = 1; i <= QUAD_DEV; i++)
            wanted[q].push_back((last + i) % QUAD_DEV);
        end
        present(lone, QUAD_DEV);
        settle($sformatf("lone %s %0d", kind, j));
        foreach (order_seen[q]) begin
          int seen [$];
          bit wrong;
          seen  = order_seen[q];
          wrong = seen.size() != QUAD_DEV;
          foreach (seen[i])
            wrong |= !lone[QUAD_DEV * q + seen[i]];
          if (wrong)
            fail($sformatf("lone %s %0d: partition %0d took local devices %s", kind, j, q, device_list(seen)));
          order_seen[q].delete();
        end
        watch_start();
        present('1, burst ? 16 : 1);
        settle($sformatf("%s %0d", kind, j));
        watch_check($sformatf("%s %0d", kind, j), !burst);
        check_order($sformatf("%s %0d", kind, j), wanted);
      end
    drain_and_balance();
  endtask

  initial begin
    #(2ms);
    fail("watchdog at 2 ms");
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    $display("case %s, clk_core %0.3f ns, clk_cfg %0.3f ns, clk_up 10 ns", case_name, period_ns, 2 * period_ns);
    power_up();
    case (case_name)
      "hold3_r0":         begin react = 0; hold_case(); end
      "hold3_r4":         begin react = 4; hold_case(); end
      "load16_r0":        begin react = 0; load_case(); end
      "load16_r4":        begin react = 4; load_case(); end
      "core_reset_write": core_reset_case();
      "drain_order":      drain_order_case();
      default:            fail("unknown case, give +case=NAME");
    endcase
    if (failures == 0)
      $display("LOAD PASS %s", case_name);
    else
      $display("LOAD FAIL %s: %0d failures", case_name, failures);
    $finish;
  end

endmodule
