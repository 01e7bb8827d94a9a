`timescale 1ns/1ps

module cfm_tb;

  import cfm_pkg::*;
  import cfm_ref_model_pkg::*;

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_DEV_ENABLE  = 12'h004;
  localparam bit [11:0] REG_HOLD_REACT  = 12'h008;
  localparam bit [11:0] REG_DROP_STICKY = 12'h00C;
  localparam bit [11:0] REG_STATUS      = 12'h010;
  localparam bit [11:0] REG_UPLOAD      = 12'h014;
  localparam bit [11:0] REG_DISCARD     = 12'h018;
  localparam bit [11:0] REG_FAIL        = 12'h100;
  localparam bit [11:0] REG_DROP        = 12'h140;
  localparam bit [11:0] REG_SKIP        = 12'h180;

  localparam bit [31:0] FULL_SEEN = 32'h0000_0040;

  localparam int UP_LOW    = 0;
  localparam int UP_HIGH   = 1;
  localparam int UP_RANDOM = 2;
  localparam int UP_COUNT  = 3;

  // design ports
  logic                     clk_core;
  logic                     clk_cfg;
  logic                     clk_up;
  logic                     scan_clk;
  logic                     rst_core_n;
  logic                     rst_cfg_n;
  logic                     rst_up_n;
  logic                     test_mode;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;
  logic [NUM_DEV*CAP_W-1:0] dev_cap;
  logic [NUM_DEV-1:0]       dev_hold;
  logic [CAP_W-1:0]         exp_data;
  logic [CAP_W-1:0]         exp_mask;
  logic [ADDR_W-1:0]        exp_addr;
  logic                     exp_valid;
  logic [UP_W-1:0]          up_data;
  logic                     up_valid;
  logic                     up_ready;
  logic [REG_AW-1:0]        axil_awaddr;
  logic                     axil_awvalid;
  logic                     axil_awready;
  logic [31:0]              axil_wdata;
  logic [3:0]               axil_wstrb;
  logic                     axil_wvalid;
  logic                     axil_wready;
  logic [1:0]               axil_bresp;
  logic                     axil_bvalid;
  logic                     axil_bready;
  logic [REG_AW-1:0]        axil_araddr;
  logic                     axil_arvalid;
  logic                     axil_arready;
  logic [31:0]              axil_rdata;
  logic [1:0]               axil_rresp;
  logic                     axil_rvalid;
  logic                     axil_rready;

  cfm_top dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_up       (clk_up),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .rst_up_n     (rst_up_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dev_cap      (dev_cap),
    .dev_hold     (dev_hold),
    .exp_data     (exp_data),
    .exp_mask     (exp_mask),
    .exp_addr     (exp_addr),
    .exp_valid    (exp_valid),
    .up_data      (up_data),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready)
  );

  cfm_ref_model model;

  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          errors;

  // cycle bookkeeping
  longint      cycle;
  longint      cfg_cycle;
  longint      up_cycle;
  realtime     core_rise_at;
  event        core_drive;
  event        core_sample;
  event        cfg_drive;
  event        cfg_sample;
  event        up_drive;
  event        up_sample;
  event        tick;

  // clk_up phases against clk_core
  localparam int UP_SWEEP      = 1000;
  localparam int UP_PHASE_BINS = 64;
  real         up_period_ns;
  longint      up_edges;
  int          up_phase_hits [UP_PHASE_BINS];
  real         up_phase_min;
  real         up_phase_max;

  // stimulus knobs
  bit               stream_on;
  int               valid_pct;
  int               fail_pct [NUM_DEV];
  bit [NUM_DEV-1:0] quiet;
  bit [NUM_DEV-1:0] disobey;
  bit [NUM_DEV-1:0] fail_once;
  bit [NUM_DEV-1:0] window;
  bit               core_reset_req;
  int               up_mode;
  int               up_pct;
  int               up_budget;
  int               response_stall;

  // what the world saw
  bit [NUM_DEV-1:0] hold_now;
  bit [NUM_DEV-1:0] hold_ever;
  longint           rise_cycle [NUM_DEV];
  longint           once_cycle [NUM_DEV];
  longint           release_cycle;
  longint           settle_until;
  longint           last_take_cycle;
  bit               checking;
  int               made_window;
  bit               write_window;
  bit               up_measure;
  int               measure_floor;
  int               measure_cycles;
  int               measure_taken;
  bit               offer_pending;
  bit [UP_W-1:0]    offer_value;
  bit [NUM_DEV-1:0] sequencer_history [HOLD_HIST+1];
  bit [ADDR_W-1:0]  address;
  bit               cfg_edge_odd;

  // replay after a core reset, counted from the release
  typedef struct packed {
    bit                     valid;
    bit [ADDR_W-1:0]        addr;
    bit [CAP_W-1:0]         data;
    bit [CAP_W-1:0]         mask;
    bit [NUM_DEV*CAP_W-1:0] cap;
  } replay_word_t;

  typedef struct packed {
    bit [REG_AW-1:0] awaddr;
    bit              awvalid;
    bit [31:0]       wdata;
    bit [3:0]        wstrb;
    bit              wvalid;
    bit              bready;
    bit [REG_AW-1:0] araddr;
    bit              arvalid;
    bit              rready;
  } replay_axil_t;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } replay_resp_t;

  bit                 replay_recording;
  bit                 replay_playing;
  bit                 replay_port_up;
  replay_word_t       replay_words [$];
  replay_axil_t       replay_axil [$];
  logic [NUM_DEV-1:0] replay_holds [$];
  replay_resp_t       replay_resps [$];
  bit [UP_W-1:0]      replay_records [$];
  int                 replay_taken;
  int                 replay_misses;
  longint             enable_offset;
  bit                 release_parity;

  task automatic error(string text);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0t ns, clk_core cycle %0d: %s", $time, cycle, text);
  endtask

  task automatic replay_miss(string text);
    replay_misses++;
    error({"replay: ", text});
  endtask

  function automatic replay_axil_t axil_inputs();
    return '{axil_awaddr, axil_awvalid, axil_wdata, axil_wstrb, axil_wvalid, axil_bready,
             axil_araddr, axil_arvalid, axil_rready};
  endfunction

  function automatic replay_resp_t axil_outputs();
    return '{axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp,
             axil_rdata};
  endfunction

  // responses count only while their valid is high
  function automatic bit resp_same(replay_resp_t now, replay_resp_t then);
    return now.awready === then.awready && now.wready === then.wready && now.bvalid === then.bvalid &&
           now.arready === then.arready && now.rvalid === then.rvalid &&
           (now.bvalid !== 1'b1 || now.bresp === then.bresp) &&
           (now.rvalid !== 1'b1 || (now.rresp === then.rresp && now.rdata === then.rdata));
  endfunction

  // payloads count only while their valid is high
  function automatic bit axil_same(replay_axil_t now, replay_axil_t then);
    return now.awvalid == then.awvalid && now.wvalid == then.wvalid && now.arvalid == then.arvalid &&
           now.bready == then.bready && now.rready == then.rready &&
           (!now.awvalid || now.awaddr == then.awaddr) &&
           (!now.wvalid || (now.wdata == then.wdata && now.wstrb == then.wstrb)) &&
           (!now.arvalid || now.araddr == then.araddr);
  endfunction

  initial begin
    clk_core       = 1'b0;
    clk_cfg        = 1'b0;
    clk_up         = 1'b0;
    scan_clk       = 1'b0;
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    rst_up_n       = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    dev_cap        = '0;
    exp_data       = '0;
    exp_mask       = '0;
    exp_addr       = '0;
    exp_valid      = 1'b0;
    up_ready       = 1'b0;
    axil_awaddr    = '0;
    axil_awvalid   = 1'b0;
    axil_wdata     = '0;
    axil_wstrb     = '0;
    axil_wvalid    = 1'b0;
    axil_bready    = 1'b1;
    axil_araddr    = '0;
    axil_arvalid   = 1'b0;
    axil_rready    = 1'b1;
    errors         = 0;
    cycle          = 0;
    cfg_cycle      = 0;
    up_cycle       = 0;
    stream_on      = 1'b0;
    valid_pct      = 100;
    quiet          = '0;
    disobey        = '0;
    fail_once      = '0;
    window         = '0;
    core_reset_req = 1'b1;
    up_mode        = UP_LOW;
    up_pct         = 50;
    up_budget      = 0;
    response_stall = 0;
    cfg_edge_odd   = 1'b0;
    hold_now       = '1;
    hold_ever      = '0;
    release_cycle  = 0;
    settle_until   = 0;
    last_take_cycle = 0;
    checking       = 1'b0;
    made_window    = 0;
    write_window   = 1'b0;
    up_measure     = 1'b0;
    measure_floor  = 0;
    measure_cycles = 0;
    measure_taken  = 0;
    offer_pending  = 1'b0;
    offer_value    = '0;
    address        = '0;
    for (int d = 0; d < NUM_DEV; d++) begin
      fail_pct[d]   = 0;
      rise_cycle[d] = 0;
      once_cycle[d] = 0;
    end
    for (int i = 0; i <= HOLD_HIST; i++)
      sequencer_history[i] = '1;
    model = new();
  end

  // clk_core and clk_cfg from one source, clk_cfg rising on every other clk_core edge
  initial begin
    bit  cfg_phase;
    real quarter;
    cfg_phase = 1'b0;
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter = period_ns / 4.0;
    #(1.0);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = !cfg_phase;
      core_rise_at = $realtime;
      #(quarter);
      -> core_drive;
      if (!cfg_phase)
        -> cfg_drive;
      #(quarter);
      clk_core = 1'b0;
      #(quarter);
      -> core_sample;
      if (cfg_phase) begin
        cfg_cycle++;
        -> cfg_sample;
      end
      #(quarter);
      cfg_phase = !cfg_phase;
    end
  end

  // phase of each clk_up edge
  task automatic note_up_phase();
    real phase;
    int  bin;
    phase = $realtime - core_rise_at;
    bin   = int'($floor(phase / period_ns * UP_PHASE_BINS));
    if (bin < 0 || bin >= UP_PHASE_BINS)
      bin = (bin < 0) ? 0 : UP_PHASE_BINS - 1;
    up_phase_hits[bin]++;
    if (up_edges == 0 || phase < up_phase_min)
      up_phase_min = phase;
    if (up_edges == 0 || phase > up_phase_max)
      up_phase_max = phase;
    up_edges++;
  endtask

  task automatic report_up_phases();
    int taken;
    taken = 0;
    foreach (up_phase_hits[i])
      if (up_phase_hits[i] > 0)
        taken++;
    $display("clk_up: %0d rising edges %0.3f to %0.3f ns after a clk_core edge, %0d of %0d phase bins of %0.3f ns",
             up_edges, up_phase_min, up_phase_max, taken, UP_PHASE_BINS, period_ns / UP_PHASE_BINS);
    if (up_edges >= 2 * UP_SWEEP && taken < UP_PHASE_BINS)
      error($sformatf("clk_up met clk_core in %0d of %0d phase bins over %0d edges", taken, UP_PHASE_BINS, up_edges));
  endtask

  // clk_up at 10 ns would meet clk_core at a few phases only (three at 7.5 ns), so
  // its low phase is stretched by a whole number of picoseconds, about a thousandth
  // of the clk_core period. Every clk_up cycle stays at least 10 ns long, and its
  // rising edge walks across a whole clk_core period in UP_SWEEP cycles.
  initial begin
    real step;
    up_edges = 0;
    #(3.7);
    step         = $floor(period_ns * 1000.0 / UP_SWEEP) / 1000.0;
    up_period_ns = 10.0 + step;
    forever begin
      clk_up = 1'b1;
      note_up_phase();
      #(2.5);
      -> up_drive;
      #(2.5);
      clk_up = 1'b0;
      #(4.0);
      up_cycle++;
      -> up_sample;
      #(1.0 + step);
    end
  end

  // pattern generator and sixteen sequencers
  always @(core_drive) begin
    bit               valid;
    bit [CAP_W-1:0]   data;
    bit [CAP_W-1:0]   mask;
    bit [CAP_W-1:0]   flip;
    bit [NUM_DEV*CAP_W-1:0] cap;
    bit               stopped;

    cycle++;
    if (clk_cfg)
      cfg_edge_odd = cycle[0];
    if (core_reset_req && rst_core_n) begin
      rst_core_n = 1'b0;
      model.core_reset();
    end else if (!core_reset_req && !rst_core_n) begin
      rst_core_n = 1'b1;
      model.core_release();
      release_cycle = cycle;
      settle_until  = cycle + RESET_SETTLE + 8;
    end

    valid = (stream_on && $urandom_range(99) < valid_pct) || fail_once != '0;
    address = address + ADDR_W'(($urandom_range(15) == 0) ? $urandom : 1);
    data = $urandom;
    mask = ($urandom_range(3) == 0) ? $urandom : '1;
    if (mask == '0)
      mask = 32'h0000_0001;

    for (int d = 0; d < NUM_DEV; d++) begin
      stopped = !disobey[d] && sequencer_history[model.react_at(cycle + 1)][d];
      flip = data ^ $urandom;
      if (stopped) begin
        cap[CAP_W*d +: CAP_W] = flip;
      end else if (fail_once[d] || (!quiet[d] && stream_on && $urandom_range(99) < fail_pct[d])) begin
        flip = $urandom & mask;
        if (flip == '0)
          flip = mask & -mask;
        cap[CAP_W*d +: CAP_W] = data ^ flip;
        if (fail_once[d])
          once_cycle[d] = cycle;
      end else begin
        cap[CAP_W*d +: CAP_W] = data ^ ($urandom & ~mask);
      end
    end
    fail_once = '0;

    // recorded words replace the drawn ones
    if (replay_playing && rst_core_n && cycle - release_cycle < replay_words.size()) begin
      valid   = replay_words[cycle - release_cycle].valid;
      address = replay_words[cycle - release_cycle].addr;
      data    = replay_words[cycle - release_cycle].data;
      mask    = replay_words[cycle - release_cycle].mask;
      cap     = replay_words[cycle - release_cycle].cap;
    end
    if (replay_recording && rst_core_n)
      replay_words.push_back('{valid, address, data, mask, cap});

    exp_valid = valid;
    exp_addr  = address;
    exp_data  = data;
    exp_mask  = mask;
    dev_cap   = cap;

    model.skip_open = window | ((cycle <= settle_until) ? '1 : '0);
    model.word(valid, address, data, mask, cap);
    if (write_window)
      made_window += model.made_now;
  end

  // From a random start the reset reaches a hold register only once the
  // region and channel gates have passed a clock edge, so the flags are
  // judged from the fourth cycle of a reset on.
  localparam int RESET_ACT = 4;
  int reset_age = 0;

  always @(core_sample) begin
    bit [NUM_DEV-1:0] flags;
    flags = dev_hold;
    if (rst_core_n)
      reset_age = 0;
    else if (reset_age < RESET_ACT)
      reset_age++;
    if (checking && $isunknown(dev_hold))
      error($sformatf("dev_hold is unknown: %b", dev_hold));
    if (!rst_core_n && reset_age >= RESET_ACT && flags != '1)
      error($sformatf("dev_hold %h while rst_core_n is applied", flags));
    for (int d = 0; d < NUM_DEV; d++)
      if (flags[d] && !hold_now[d])
        rise_cycle[d] = cycle;
    hold_ever |= flags & {NUM_DEV{rst_core_n}};
    hold_now = flags;
    for (int i = HOLD_HIST; i > 0; i--)
      sequencer_history[i] = sequencer_history[i-1];
    sequencer_history[0] = flags;
    model.hold(flags);
    if (replay_recording && rst_core_n) begin
      replay_holds.push_back(dev_hold);
      replay_axil.push_back(axil_inputs());
      replay_resps.push_back(axil_outputs());
    end
    if (replay_playing && rst_core_n && cycle - release_cycle < replay_holds.size()) begin
      // the AXI4-Lite outputs count once the port is out of rst_cfg_n in the recording too
      if (replay_resps[cycle - release_cycle].arready === 1'b1)
        replay_port_up = 1'b1;
      if (dev_hold !== replay_holds[cycle - release_cycle])
        replay_miss($sformatf("dev_hold %h in cycle %0d after the release, %h after the power-up reset",
                              dev_hold, cycle - release_cycle, replay_holds[cycle - release_cycle]));
      if (!axil_same(axil_inputs(), replay_axil[cycle - release_cycle]))
        error($sformatf("replay: the AXI4-Lite inputs in cycle %0d after the release differ from the recording",
                        cycle - release_cycle));
      if (replay_port_up && !resp_same(axil_outputs(), replay_resps[cycle - release_cycle]))
        replay_miss($sformatf("AXI4-Lite outputs %h in cycle %0d after the release, %h after the power-up reset",
                              axil_outputs(), cycle - release_cycle, replay_resps[cycle - release_cycle]));
    end
    while (model.faults.size() > 0)
      error(model.faults.pop_front());
    -> tick;
  end

  // upload receiver
  always @(up_drive) begin
    case (up_mode)
      UP_LOW:  up_ready = 1'b0;
      UP_HIGH: up_ready = 1'b1;
      UP_COUNT: up_ready = up_budget > 0;
      default: up_ready = $urandom_range(99) < up_pct;
    endcase
  end

  always @(up_sample) begin
    string verdict;
    bit    queued;
    queued = up_measure && model.outstanding() > measure_floor;
    if (queued)
      measure_cycles++;
    if (!rst_up_n) begin
      if (up_valid !== 1'b0)
        error("up_valid is not 0 while rst_up_n is applied");
      offer_pending = 1'b0;
    end else if (checking && up_valid === 1'b1) begin
      if ($isunknown(up_data))
        error($sformatf("up_data is unknown while offered: %h", up_data));
      if (offer_pending && up_data != offer_value)
        error($sformatf("offered record changed from %h to %h before it was taken", offer_value, up_data));
      if (up_ready) begin
        verdict = model.take(up_data);
        if (verdict != "")
          error(verdict);
        offer_pending   = 1'b0;
        last_take_cycle = cycle;
        if (up_mode == UP_COUNT)
          up_budget--;
        if (queued)
          measure_taken++;
      end else begin
        offer_pending = 1'b1;
        offer_value   = up_data;
      end
    end else if (checking && up_valid !== 1'b0) begin
      error("up_valid is unknown");
    end else if (offer_pending) begin
      error($sformatf("offered record %h withdrawn before it was taken", offer_value));
      offer_pending = 1'b0;
    end
    model.up_edge(offer_pending, offer_value);
  end

  // a record withdrawn by rst_up_n is discarded, so it must not come back
  bit            withdrawn_armed = 1'b0;
  bit [UP_W-1:0] withdrawn_value;

  always @(up_sample)
    if (withdrawn_armed && rst_up_n && up_valid === 1'b1 && up_ready && up_data == withdrawn_value)
      error($sformatf("record %h was taken after rst_up_n withdrew it", up_data));

  // upload stream of the recorded and the replayed stretch
  always @(up_sample)
    if ((replay_recording || replay_playing) && rst_up_n && up_valid === 1'b1 && up_ready) begin
      if (replay_recording)
        replay_records.push_back(up_data);
      else if (replay_taken >= replay_records.size())
        replay_miss($sformatf("record %h taken after the %0d records of the recording", up_data, replay_records.size()));
      else if (up_data != replay_records[replay_taken])
        replay_miss($sformatf("record %0d after the release is %h, %h after the power-up reset",
                              replay_taken, up_data, replay_records[replay_taken]));
      replay_taken++;
    end

  // first records of partition 0 after an idle start
  bit     first_armed = 1'b0;
  int     first_count;
  int     first_device [QUAD_DEV];
  longint first_taken  [QUAD_DEV];

  always @(up_sample)
    if (first_armed && rst_up_n && up_valid === 1'b1 && up_ready && up_data[UP_W-1 -: 2] == 2'd0) begin
      if (first_count < QUAD_DEV)
        first_device[first_count] = int'(up_data[UP_W-3 -: 2]);
      if (first_taken[up_data[UP_W-3 -: 2]] < 0)
        first_taken[up_data[UP_W-3 -: 2]] = cycle;
      first_count++;
    end

  // AXI4-Lite master
  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           input int aw_delay, input int w_delay, input bit now,
                           output longint accepted, output longint responded);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    int step    = 0;
    accepted  = -1;
    responded = -1;
    if (!now)
      @(cfg_drive);
    axil_bready = response_stall == 0;
    forever begin
      axil_awvalid = !aw_done && step >= aw_delay;
      axil_awaddr  = addr;
      axil_wvalid  = !w_done && step >= w_delay;
      axil_wdata   = data;
      axil_wstrb   = strb;
      @(cfg_sample);
      if (axil_bvalid === 1'b1) begin
        if (!aw_done || !w_done)
          error($sformatf("write response at %h before both address and data were accepted", addr));
        if (axil_bresp !== 2'b00)
          error($sformatf("write response %b at %h", axil_bresp, addr));
        responded = cycle;
        if (!axil_bready) begin
          repeat (response_stall) begin
            @(cfg_drive);
            @(cfg_sample);
            if (axil_bvalid !== 1'b1)
              error($sformatf("write response at %h withdrawn before bready", addr));
          end
          @(cfg_drive);
          axil_bready = 1'b1;
          @(cfg_sample);
        end
        break;
      end
      if (axil_awvalid && axil_awready === 1'b1) begin
        aw_done  = 1'b1;
        accepted = cfg_cycle;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        w_done   = 1'b1;
        accepted = cfg_cycle;
      end
      if (step > 200) begin
        error($sformatf("write to %h got no response", addr));
        break;
      end
      @(cfg_drive);
      step++;
    end
    @(cfg_drive);
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    if (axil_bvalid !== 1'b0 && responded >= 0)
      error($sformatf("write response at %h still valid after it was taken", addr));
  endtask

  task automatic axi_read(input bit [11:0] addr, input bit now, output bit [31:0] data, output longint accepted);
    bit ar_done = 1'b0;
    int step    = 0;
    data     = '0;
    accepted = -1;
    if (!now)
      @(cfg_drive);
    axil_rready = response_stall == 0;
    forever begin
      axil_arvalid = !ar_done;
      axil_araddr  = addr;
      @(cfg_sample);
      if (axil_rvalid === 1'b1) begin
        if (!ar_done)
          error($sformatf("read data at %h before the address was accepted", addr));
        if (axil_rresp !== 2'b00)
          error($sformatf("read response %b at %h", axil_rresp, addr));
        data = axil_rdata;
        if (!axil_rready) begin
          repeat (response_stall) begin
            @(cfg_drive);
            @(cfg_sample);
            if (axil_rvalid !== 1'b1 || axil_rdata !== data)
              error($sformatf("read data at %h changed or withdrawn before rready", addr));
          end
          @(cfg_drive);
          axil_rready = 1'b1;
          @(cfg_sample);
        end
        break;
      end
      if (axil_arvalid && axil_arready === 1'b1) begin
        ar_done  = 1'b1;
        accepted = cfg_cycle;
      end
      if (step > 200) begin
        error($sformatf("read of %h got no data", addr));
        break;
      end
      @(cfg_drive);
      if (ar_done)
        axil_araddr = 12'($urandom);
      step++;
    end
    @(cfg_drive);
    axil_arvalid = 1'b0;
    if (axil_rvalid !== 1'b0 && ar_done)
      error($sformatf("read data at %h still valid after it was taken", addr));
  endtask

  task automatic write(bit [11:0] addr, bit [31:0] data);
    longint accepted;
    longint responded;
    axi_write(addr, data, 4'hF, 0, 0, 1'b0, accepted, responded);
  endtask

  task automatic read(bit [11:0] addr, output bit [31:0] data);
    longint accepted;
    axi_read(addr, 1'b0, data, accepted);
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] expected, bit [31:0] compared, string what);
    bit [31:0] value;
    read(addr, value);
    if ((value & compared) !== (expected & compared))
      error($sformatf("%s: read %h at %h, expected %h", what, value, addr, expected & compared));
  endtask

  // bit 6 against the model, which must know it when required is set. a read that
  // shows the FIFO full may come a cycle before the flag is set.
  task automatic check_full_seen(bit [31:0] status, bit required, string what);
    if (required && !model.full_known)
      error($sformatf("%s: the model cannot tell FIFO_FULL_SEEN", what));
    else if (model.full_known && status[6] != model.full_seen && !(status[5] && !model.full_seen))
      error($sformatf("%s: STATUS %h, FIFO_FULL_SEEN expected %0b", what, status, model.full_seen));
    model.status_read(status);
  endtask

  task automatic read_status(output bit [31:0] value, input string what);
    read(REG_STATUS, value);
    check_full_seen(value, 1'b0, what);
  endtask

  // bit 6 is taken from the model, not from expected
  task automatic expect_status(bit [31:0] expected, bit [31:0] compared, string what);
    bit [31:0] value;
    read(REG_STATUS, value);
    if (((value ^ expected) & compared & ~FULL_SEEN) != 0)
      error($sformatf("%s: read %h at %h, expected %h", what, value, REG_STATUS, expected & compared & ~FULL_SEEN));
    check_full_seen(value, compared[6], what);
  endtask

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  // enable changes keep the changing devices' active words passing until the change has surely taken effect
  task automatic set_enable(bit [NUM_DEV-1:0] value);
    bit [NUM_DEV-1:0] changed;
    longint accepted;
    longint responded;
    changed = value ^ model.enabled;
    quiet  |= changed;
    window |= changed;
    axi_write(REG_DEV_ENABLE, 32'(value), 4'hF, 0, 0, 1'b0, accepted, responded);
    model.set_enable(value);
    cycles(13);
    quiet  &= ~changed;
    window &= ~changed;
  endtask

  task automatic set_traffic(int valid, int fail);
    valid_pct = valid;
    for (int d = 0; d < NUM_DEV; d++)
      fail_pct[d] = fail;
  endtask

  task automatic core_reset(int length);
    @(tick);
    core_reset_req = 1'b1;
    cycles(length);
    core_reset_req = 1'b0;
    @(tick);
  endtask

  task automatic check_settled(string what);
    cycles(RESET_SETTLE + 4);
    if (hold_now != '0)
      error($sformatf("%s: dev_hold %h still set %0d cycles after the core reset ended",
                      what, hold_now, cycle - release_cycle));
  endtask

  task automatic start();
    cycles(16);
    @(cfg_drive);
    rst_cfg_n = 1'b1;
    @(up_drive);
    rst_up_n = 1'b1;
    core_reset_req = 1'b0;
    @(tick);
    checking = 1'b1;
    check_settled("start");
    hold_ever = '0;
    enable_offset  = cycle - release_cycle;
    release_parity = release_cycle[0];
    set_enable('1);
  endtask

  task automatic measure_upload(int count, int floor, output real rate);
    measure_floor  = floor;
    measure_cycles = 0;
    measure_taken  = 0;
    up_measure     = 1'b1;
    repeat (count) @(up_sample);
    up_measure = 1'b0;
    rate = (measure_cycles > 0) ? real'(measure_taken) / real'(measure_cycles) : 0.0;
  endtask

  // writes started from a tick of one parity keep their timing against clk_core
  task automatic align_cfg();
    @(tick);
    if (cycle[0] != cfg_edge_odd)
      @(tick);
  endtask

  // no word is presented while the sequencers and the model change over
  task automatic set_react(int unsigned value);
    bit               streaming;
    bit [NUM_DEV-1:0] checked;
    longint           accepted;
    longint           responded;
    streaming = stream_on;
    checked   = model.hold_checked;
    stream_on = 1'b0;
    model.hold_checked = '0;
    cycles(8);
    axi_write(REG_HOLD_REACT, 32'(value), 4'hF, 0, 0, 1'b0, accepted, responded);
    cycles(16);
    model.set_react(value, cycle + 1);
    cycles(HOLD_HIST + 2);
    model.hold_checked = checked;
    stream_on = streaming;
  endtask

  task automatic take_records(int count);
    longint limit;
    limit     = cycle + 200 * count;
    up_budget = count;
    up_mode   = UP_COUNT;
    while (up_budget > 0 && cycle < limit)
      @(tick);
    up_mode = UP_LOW;
    if (up_budget > 0)
      error($sformatf("%0d of %0d records could not be taken", up_budget, count));
  endtask

  // each record taken frees one skid entry once the chain behind the FIFO has moved up
  task automatic free_skid(int d, int count);
    model.hold_checked[d] = 1'b0;
    take_records(count);
    cycles(100);
    model.release_skid(d, count);
    model.hold_checked[d] = 1'b1;
    cycles(4);
  endtask

  // single words, none in flight, until the hold flag rises
  task automatic feed_until_held(int d, int limit, string what);
    longint word_cycle;
    longint delay;
    int     words;
    bit     raised;
    raised = 1'b0;
    words  = 0;
    repeat (limit) begin
      fail_once[d] = 1'b1;
      words++;
      @(tick);
      word_cycle = once_cycle[d];
      repeat (12) begin
        @(tick);
        if (hold_now[d] && !raised) begin
          raised = 1'b1;
          delay  = rise_cycle[d] - word_cycle;
        end
      end
      if (raised)
        break;
    end
    if (!raised)
      error($sformatf("%s: device %0d was never held behind a stopped upload", what, d));
    else if (delay > 9 || delay < 1)
      error($sformatf("%s: hold of device %0d rose %0d cycles after the failing word at the pins", what, d, delay));
    else
      $display("%s: hold of device %0d rose %0d cycles after the word that filled its reserve, %0d single words",
               what, d, delay, words);
  endtask

  // behind a stopped upload the FIFO, the credits and the ring are full when hold rises
  task automatic check_held_records(int d, string what);
    int unsigned due;
    due = 512 + CREDITS + NUM_BANK * RING_ENTRIES + SKID_DEPTH - HOLD_STAGES - model.react_at(cycle);
    if (model.held_at_rise[d] != due)
      error($sformatf("%s: hold of device %0d rose with %0d records held, expected %0d",
                      what, d, model.held_at_rise[d], due));
  endtask

  task automatic check_counters(string what);
    bit [31:0] value;
    int        mode;
    mode    = up_mode;
    up_mode = UP_LOW;
    cycles(24);
    for (int d = 0; d < NUM_DEV; d++) begin
      read(REG_FAIL + 12'(4 * d), value);
      if (value != model.fail_count[d])
        error($sformatf("%s: FAIL_COUNT[%0d] is %0d, expected %0d", what, d, value, model.fail_count[d]));
      read(REG_DROP + 12'(4 * d), value);
      if (value != model.drop_count[d])
        error($sformatf("%s: DROP_COUNT[%0d] is %0d, expected %0d", what, d, value, model.drop_count[d]));
      read(REG_SKIP + 12'(4 * d), value);
      if (value < model.skip_count[d] || value > model.skip_count[d] + model.skip_slack[d])
        error($sformatf("%s: SKIP_COUNT[%0d] is %0d, expected %0d to %0d", what, d, value,
                        model.skip_count[d], model.skip_count[d] + model.skip_slack[d]));
    end
    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF, {what, ": DROP_STICKY"});
    read(REG_UPLOAD, value);
    if (value < model.upload_count || value > model.upload_count + model.upload_slack)
      error($sformatf("%s: UPLOAD_COUNT is %0d, expected %0d to %0d", what, value,
                      model.upload_count, model.upload_count + model.upload_slack));
    read(REG_DISCARD, value);
    if (value != model.discard_count)
      error($sformatf("%s: DISCARD_COUNT is %0d, expected %0d", what, value, model.discard_count));
    up_mode = mode;
  endtask

  // every record written since the counters were cleared was taken or discarded
  task automatic check_balance(string what);
    bit [31:0] value;
    bit [31:0] written;
    bit [31:0] uploaded;
    bit [31:0] discarded;
    written = 0;
    for (int d = 0; d < NUM_DEV; d++) begin
      read(REG_FAIL + 12'(4 * d), value);
      written += value;
      read(REG_DROP + 12'(4 * d), value);
      written -= value;
    end
    read(REG_UPLOAD, uploaded);
    read(REG_DISCARD, discarded);
    if (uploaded + discarded != written)
      error($sformatf("%s: %0d records written, but UPLOAD_COUNT %0d and DISCARD_COUNT %0d add up to %0d",
                      what, written, uploaded, discarded, uploaded + discarded));
  endtask

  // stop the stream, take every record, and check that none is missing or extra
  task automatic drain(string what);
    string  first;
    int     missing;
    longint limit;
    stream_on = 1'b0;
    cycles(12);
    up_mode = UP_HIGH;
    limit = cycle + 2 * longint'(model.outstanding()) + 4000;
    last_take_cycle = cycle;
    while (model.outstanding() > 0 && cycle < limit && cycle - last_take_cycle < 600)
      @(tick);
    cycles(300);
    missing = model.missing(first);
    if (missing > 0)
      error($sformatf("%s: %0d records never arrived; %s", what, missing, first));
    model.record_discards();
    expect_status(32'h0, 32'h0000_003F, {what, ": STATUS after the drain"});
  endtask

  // runs

  task automatic run_records();
    set_react(seed % (HOLD_REACT_MAX + 1));
    up_mode = UP_RANDOM;
    up_pct  = 60;
    set_traffic(60, 20);
    stream_on = 1'b1;
    cycles(600);
    up_pct = 30;
    cycles(600);
    drain("records");
    check_counters("records");
  endtask

  task automatic run_hotspot();
    localparam int HOT = 2;
    localparam int FIRST_RECORD_CORE = 25;
    localparam int FIRST_RECORD_UP   = 12;
    int          first_record_cycles;
    real         rate;
    longint      first_word;
    bit [QUAD_DEV-1:0] seen;
    int unsigned taken_before [QUAD_DEV];
    int unsigned share  [QUAD_DEV];
    int unsigned total;
    bit [3:0]    backlogs [3] = '{4'b1111, 4'b0011, 4'b0101};
    // the record path's clk_up share counted in clk_core cycles
    first_record_cycles = FIRST_RECORD_CORE + int'($ceil(FIRST_RECORD_UP * up_period_ns / period_ns));
    up_mode = UP_HIGH;
    set_traffic(100, 0);
    fail_pct[HOT] = 100;
    stream_on = 1'b1;
    cycles(300);
    measure_upload(8100, 32, rate);
    $display("hotspot: device %0d held from cycle %0d, upload %0.3f records per clk_up cycle over %0d cycles",
             HOT, rise_cycle[HOT], rate, measure_cycles);
    if (!hold_ever[HOT])
      error("hotspot: the device was never held, so its ring did not reach the hold level");
    if (hold_ever & ~(16'h1 << HOT))
      error($sformatf("hotspot: other devices were held: %h", hold_ever));
    if (rate < 0.95)
      error($sformatf("hotspot: upload gave %0.3f records per clk_up cycle while records were queued", rate));
    drain("hotspot");

    // first records of partition 0, once from each drain pointer
    for (int last = 0; last < QUAD_DEV; last++) begin

      // a device writes its k-th record to bank (k + d) mod 4, so each ring is padded to a multiple of four records
      for (int d = 0; d < QUAD_DEV; d++)
        repeat ((QUAD_DEV - model.taken_by[d] % QUAD_DEV) % QUAD_DEV) begin
          fail_once[d] = 1'b1;
          cycles(2);
        end
      cycles(60);
      repeat (QUAD_DEV) begin
        fail_once[last] = 1'b1;
        cycles(2);
      end
      cycles(60);
      set_traffic(100, 0);
      for (int d = 0; d < QUAD_DEV; d++) begin
        fail_pct[d]    = 100;
        first_taken[d] = -1;
      end
      first_count = 0;
      first_armed = 1'b1;
      stream_on   = 1'b1;
      first_word  = cycle + 1;
      cycles(16);
      stream_on = 1'b0;
      cycles(first_record_cycles);
      first_armed = 1'b0;

      // the four rings fill at one edge, so their waits reach DRAIN_WAIT together and each device is read once before any twice
      seen = '0;
      for (int i = 0; i < QUAD_DEV && i < first_count; i++)
        seen[first_device[i]] = 1'b1;
      $display("hotspot: after a read of device %0d, first records of partition 0 from devices %0d, %0d, %0d and %0d",
               last, first_device[0], first_device[1], first_device[2], first_device[3]);
      if (first_count < QUAD_DEV || seen != '1)
        error($sformatf("hotspot: after a read of device %0d the first %0d records of partition 0 came from devices %b only",
                        last, QUAD_DEV, seen));
      for (int d = 0; d < QUAD_DEV; d++)
        if (first_taken[d] < 0 || first_taken[d] - first_word > first_record_cycles)
          error($sformatf("hotspot: first record of device %0d not taken within %0d cycles of its first word",
                          d, first_record_cycles));
      drain("hotspot first records");
    end

    // four devices of one partition share its banks and its drain
    set_traffic(100, 0);
    for (int d = 0; d < QUAD_DEV; d++) begin
      fail_pct[d] = 100;
      taken_before[d] = model.taken_by[d];
    end
    stream_on = 1'b1;
    cycles(100);
    measure_upload(500, 32, rate);
    total = 0;
    for (int d = 0; d < QUAD_DEV; d++) begin
      share[d] = model.taken_by[d] - taken_before[d];
      total   += share[d];
    end
    $display("hotspot: partition 0 uploaded %0d, %0d, %0d and %0d records of its devices, %0.3f per clk_up cycle",
             share[0], share[1], share[2], share[3], rate);
    for (int d = 0; d < QUAD_DEV; d++)
      if (share[d] * 5 < total)
        error($sformatf("hotspot: device %0d got %0d of the %0d records that partition 0 uploaded", d, share[d], total));
    if (rate < 0.95)
      error($sformatf("hotspot: partition 0 uploaded %0.3f records per clk_up cycle with its four devices failing", rate));

    drain("hotspot partition");

    // ring backlogs drain in turn once the writers are idle
    foreach (backlogs[i]) begin
      int active;
      active = 0;
      for (int d = 0; d < QUAD_DEV; d++) begin
        fail_pct[d] = backlogs[i][d] ? 100 : 0;
        active     += backlogs[i][d];
      end
      up_mode   = UP_LOW;
      stream_on = 1'b1;
      cycles(400);
      stream_on = 1'b0;
      cycles(20);
      up_mode = UP_HIGH;
      while (model.outstanding() > 300 && cycle < 60000)
        @(tick);
      for (int d = 0; d < QUAD_DEV; d++)
        taken_before[d] = model.taken_by[d];
      model.longest_run = 0;
      while (model.outstanding() > 100 && cycle < 60000)
        @(tick);
      total = 0;
      for (int d = 0; d < QUAD_DEV; d++) begin
        share[d] = model.taken_by[d] - taken_before[d];
        total   += share[d];
      end
      $display("hotspot: backlogs of devices %b gave %0d, %0d, %0d and %0d records, at most %0d in a row",
               backlogs[i], share[0], share[1], share[2], share[3], model.longest_run);
      if (model.longest_run > 1)
        error($sformatf("hotspot: %0d records of one device in a row while devices %b had backlogs",
                        model.longest_run, backlogs[i]));
      for (int d = 0; d < QUAD_DEV; d++)
        if (backlogs[i][d] && share[d] * 5 * active < total * 4)
          error($sformatf("hotspot: device %0d got %0d of %0d records drained from the backlogs of devices %b",
                          d, share[d], total, backlogs[i]));
      drain("hotspot backlog");
    end
    check_counters("hotspot");
  endtask

  task automatic run_all_fail();

    // idle after reset
    cycles(100);
    if (hold_ever != '0)
      error($sformatf("all_fail: dev_hold %h rose at idle after the reset", hold_ever));

    // isolated failing words at the reset value of HOLD_REACT
    fail_once[3:0] = 4'hF;
    cycles(20);
    if (hold_ever != '0)
      error("all_fail: an isolated failing word raised its hold flag at HOLD_REACT 4");

    // fill device 3 behind a stopped upload, then feed single words until its hold rises
    up_mode = UP_LOW;
    set_traffic(100, 0);
    fail_pct[3] = 100;
    model.stall(3);
    stream_on = 1'b1;
    cycles(1000);
    if (hold_ever != '0)
      error($sformatf("all_fail: hold %h rose before the FIFO and the ring of device 3 could be full", hold_ever));
    fail_pct[3] = 0;
    cycles(12);
    feed_until_held(3, 200, "all_fail at HOLD_REACT 4");
    if (!model.skid_known[3])
      error("all_fail: the hold rise of device 3 gave no skid occupancy");
    check_held_records(3, "all_fail");
    stream_on = 1'b0;
    cycles(12);
    expect_status(32'h21, 32'h3F, "all_fail: STATUS with partition 0 holding records");
    model.hold_checked[3] = 1'b1;
    cycles(20);

    // the same skid at HOLD_REACT 0
    set_react(0);
    if (hold_now[3])
      error("all_fail: hold of device 3 stayed set after HOLD_REACT was lowered to 0");
    hold_ever = '0;
    fail_once[2:0] = 3'h7;
    fail_once[8]   = 1'b1;
    cycles(20);
    if (hold_ever != '0)
      error("all_fail: an isolated failing word raised its hold flag at HOLD_REACT 0");
    feed_until_held(3, 20, "all_fail at HOLD_REACT 0");
    cycles(20);
    set_react(HOLD_REACT_MAX);
    model.unstall(3);

    // all sixteen failing every cycle, upload running, then stopped
    set_traffic(100, 100);
    stream_on = 1'b1;
    up_mode = UP_HIGH;
    cycles(1200);
    if (hold_ever != '1)
      error($sformatf("all_fail: only devices %h were held with the upload running", hold_ever));
    up_mode = UP_LOW;
    cycles(300);
    drain("all_fail");
    check_counters("all_fail");
  endtask

  task automatic run_workload();
    real       write_rate;
    real       upload_rate;
    bit [31:0] status;
    longint    window_start;
    int        window_length;
    up_mode = UP_LOW;
    set_traffic(100, 100);
    stream_on = 1'b1;

    // bank writes are counted once the FIFO is full and the drain has stopped, until a ring fills
    status = '0;
    while (!status[5] && cycle < 3000)
      read_status(status, "workload");
    if (!status[5])
      error("workload: STATUS never showed the upload FIFO full");
    cycles(16);
    hold_ever    = '0;
    made_window  = 0;
    write_window = 1'b1;
    window_start = cycle;
    while (hold_ever == '0 && cycle < window_start + 400)
      @(tick);
    write_window  = 1'b0;
    window_length = int'(cycle - window_start);
    write_rate = real'(made_window) / real'(window_length);
    $display("workload: FIFO full by cycle %0d, %0d records accepted in the %0d cycles before a hold rose",
             window_start - 16, made_window, window_length);
    $display("FIGURE write_per_cycle %0.2f", write_rate);
    if (window_length < 50)
      error($sformatf("workload: a hold rose %0d cycles after the FIFO filled, devices %h", window_length, hold_ever));
    if (write_rate < 15.0)
      error($sformatf("workload: %0.2f records accepted a cycle", write_rate));
    while (hold_now != '1 && cycle < 3000)
      @(tick);
    if (hold_now != '1)
      error($sformatf("workload: rings did not fill behind the stopped upload, hold %h", hold_now));
    cycles(50);
    up_mode = UP_HIGH;
    measure_upload(2000, 32, upload_rate);
    $display("FIGURE upload_per_cycle %0.2f", upload_rate);
    if (upload_rate < 0.95)
      error($sformatf("workload: %0.3f records a clk_up cycle with the FIFO holding records", upload_rate));
    drain("workload");
    check_counters("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_hold_mid();
    int          held;
    longint      held_from;
    int unsigned skipped;
    set_react(HOLD_REACT_MAX - 1);
    up_mode = UP_RANDOM;
    up_pct  = 70;
    set_traffic(80, 20);
    stream_on = 1'b1;
    cycles(300);

    // device 5 fails every word behind a stopped upload until its ring is full and it stays held
    up_mode = UP_LOW;
    fail_pct[5] = 100;
    held = 0;
    while (held < 100 && cycle < 8000) begin
      @(tick);
      held = hold_now[5] ? held + 1 : 0;
    end
    if (held < 100)
      error("hold_mid: device 5 was never held for 100 cycles");
    held_from = cycle - held;
    skipped   = model.skip_count[5];

    // release, then the device resumes in step at a lower fail rate
    up_mode = UP_RANDOM;
    while (hold_now[5] && cycle < held_from + 3000)
      @(tick);
    fail_pct[5] = 20;
    $display("hold_mid: device 5 held for %0d cycles, %0d words skipped", cycle - held_from, model.skip_count[5]);
    if (model.skip_count[5] - skipped < 50)
      error($sformatf("hold_mid: only %0d words of device 5 were stopped while it was held", model.skip_count[5] - skipped));
    cycles(300);
    drain("hold_mid");
    check_counters("hold_mid");
  endtask

  task automatic run_region();
    real rate;
    longint accepted;
    longint responded;

    // core reset followed by idle
    hold_ever = '0;
    core_reset(10);
    check_settled("region idle");
    hold_ever = '0;
    cycles(200);
    if (hold_ever != '0)
      error($sformatf("region: hold %h rose at idle after the core reset", hold_ever));

    // partition 2 disabled and enabled again mid-run
    up_mode = UP_RANDOM;
    up_pct  = 80;
    set_traffic(80, 20);
    stream_on = 1'b1;
    cycles(300);
    set_enable(16'hF0FF);
    cycles(200);
    set_enable(16'hFFFF);
    cycles(200);

    // partition 1 disabled while the upload is stalled, then the upload released
    up_mode = UP_LOW;
    set_traffic(100, 60);
    cycles(400);
    set_enable(16'hFF0F);
    cycles(100);
    up_mode = UP_HIGH;
    cycles(300);
    set_enable(16'hFFFF);
    cycles(100);
    measure_upload(1000, 32, rate);
    $display("region: upload %0.3f records per clk_up cycle after partition 1 came back", rate);
    if (rate < 0.95)
      error($sformatf("region: upload gave %0.3f records per clk_up cycle after re-enable", rate));
    drain("region traffic");

    // disabled partition in a running stream
    set_traffic(100, 0);
    stream_on = 1'b1;
    for (int q = 0; q < NUM_QUAD; q++) begin
      set_enable(~(16'hF << (QUAD_DEV * q)));
      cycles(40);
      expect_status(32'hF & ~(32'h1 << q), 32'h0000_000F,
                    $sformatf("region: STATUS with partition %0d disabled in a running stream", q));
    end
    set_enable(16'hFFFF);
    stream_on = 1'b0;

    // one failing word after a long idle
    cycles(300);
    hold_ever = '0;
    fail_once[9] = 1'b1;
    cycles(30);
    if (hold_ever != '0)
      error("region: a single failing word after idle raised its hold flag");
    drain("region single word");

    // partition 0 stays busy from a lone failing word until its credit returns
    up_mode = UP_HIGH;
    for (int offset = 0; offset < 8; offset++) begin
      bit [31:0] status;
      string     trace;
      int        edges;
      align_cfg();
      fork
        begin
          cycles(offset + 8);
          fail_once[1] = 1'b1;
        end
        begin
          trace = "";
          edges = 0;
          repeat (14) begin
            read_status(status, "region");
            trace = {trace, status[0] ? "1" : "0"};
          end
        end
      join
      for (int i = 1; i < trace.len(); i++)
        if (trace[i] != trace[i-1])
          edges++;
      if (trace[0] != "0" || edges != 2)
        error($sformatf("region: STATUS bit 0 read %s around a single failing word of device 1", trace));
    end
    drain("region busy");

    // device 12 disabled while its failing word is in the compare pipeline
    fail_once[12] = 1'b1;
    quiet[12]  = 1'b1;
    window[12] = 1'b1;
    axi_write(REG_DEV_ENABLE, 32'h0000_EFFF, 4'hF, 0, 0, 1'b0, accepted, responded);
    model.set_enable(16'hEFFF);
    cycles(13);
    quiet[12]  = 1'b0;
    window[12] = 1'b0;
    set_traffic(100, 50);
    stream_on = 1'b1;
    cycles(100);
    set_enable(16'hFFFF);
    cycles(100);
    drain("region disable");
    check_counters("region");
  endtask

  // The replay repeats the stimulus of the power-up reset after a core reset. In partition
  // q, local device d first writes (q - d) mod 4 records, without two devices ever wanting
  // one bank at once, so that all four local devices then want bank q in the same cycle,
  // before bank q has taken any record: the grant order comes from bank q's round-robin
  // pointer as the reset left it. Every device then fails on every word. The devices
  // granted last keep a fuller skid buffer through the burst and raise their hold flags,
  // so any change in that order moves dev_hold.
  localparam int REPLAY_CYCLES = 2400;
  localparam int REPLAY_BURST  = 60;
  localparam int REPLAY_OPENING_UP = 40;

  bit [31:0] replay_counts [3*NUM_DEV+1];

  task automatic read_replay_counts(output bit [31:0] counts [3*NUM_DEV+1]);
    for (int d = 0; d < NUM_DEV; d++) begin
      read(REG_FAIL + 12'(4 * d), counts[3*d]);
      read(REG_DROP + 12'(4 * d), counts[3*d+1]);
      read(REG_SKIP + 12'(4 * d), counts[3*d+2]);
    end
    read(REG_UPLOAD, counts[3*NUM_DEV]);
  endtask

  task automatic replay_record();
    longint             opening_end;
    longint             opening_taken;
    longint             burst_start;
    logic [NUM_DEV-1:0] held;
    up_mode = UP_HIGH;

    // bank q of partition q wanted by all its local devices at once
    fail_once = 16'h7BDE;
    @(tick);
    cycles(4);
    fail_once = 16'h39C6;
    @(tick);
    cycles(4);
    fail_once = 16'h1842;
    @(tick);

    // the opening records leave through the upload port, which runs on clk_up
    opening_end = up_cycle;
    while (model.outstanding() != 0 && up_cycle - opening_end < REPLAY_OPENING_UP)
      @(tick);
    opening_taken = up_cycle - opening_end;
    if (model.outstanding() != 0)
      error($sformatf("replay: %0d records still owed before the burst, %0d clk_up cycles after the opening",
                      model.outstanding(), opening_taken));

    // every device failing on every word
    burst_start = cycle - release_cycle;
    valid_pct = 100;
    for (int d = 0; d < NUM_DEV; d++)
      fail_pct[d] = 100;
    stream_on = 1'b1;
    cycles(REPLAY_BURST);
    stream_on = 1'b0;
    for (int d = 0; d < NUM_DEV; d++)
      fail_pct[d] = 0;

    while (cycle - release_cycle < REPLAY_CYCLES)
      @(tick);
    replay_recording = 1'b0;
    if (model.outstanding() != 0)
      error($sformatf("replay: %0d records still owed at the end of the recorded stretch", model.outstanding()));
    if (replay_records.size() < 200)
      error($sformatf("replay: only %0d records were taken in the recorded stretch", replay_records.size()));
    // the grant order shows: in each partition, the hold flags that rise first in the burst
    // are some of its devices but not all
    held = '0;
    for (int q = 0; q < NUM_QUAD; q++) begin
      logic [QUAD_DEV-1:0] first = '0;
      for (longint i = burst_start; i < burst_start + REPLAY_BURST && first === '0; i++)
        first = replay_holds[i][q*QUAD_DEV +: QUAD_DEV];
      held[q*QUAD_DEV +: QUAD_DEV] = first;
      if (first === '0 || first === '1)
        error($sformatf("replay: first hold flags %b of partition %0d in the burst do not tell the grant order",
                        first, q));
    end
    read_replay_counts(replay_counts);
    $display("replay: %0d words, %0d cycles of dev_hold and %0d records recorded after the power-up reset; first held in the burst: %b",
             replay_words.size(), replay_holds.size(), replay_records.size(), held);
    $display("replay: the opening records left in %0d clk_up cycles", opening_taken);
  endtask

  task automatic replay_play();
    bit [31:0] counts [3*NUM_DEV+1];

    // every bank's pointer moved to local device 1, away from its reset value
    up_mode   = UP_HIGH;
    stream_on = 1'b0;
    repeat (NUM_BANK) begin
      fail_once = 16'h2222;
      @(tick);
      cycles(6);
    end
    cycles(400);
    if (model.outstanding() != 0)
      error($sformatf("replay: %0d records still owed before the core reset", model.outstanding()));

    // the configuration that the power-up reset left
    set_react(HOLD_REACT_MAX);
    set_enable('0);
    cycles(20);

    // core reset, released on the power-up release's clk_cfg phase
    @(tick);
    core_reset_req = 1'b1;
    cycles(12);
    replay_playing = 1'b1;
    replay_taken   = 0;
    replay_port_up = 1'b0;
    replay_misses  = 0;
    while ((cycle + 1) % 2 != longint'(release_parity))
      @(tick);
    core_reset_req = 1'b0;
    @(tick);
    while (cycle - release_cycle < enable_offset)
      @(tick);
    if (cycle - release_cycle != enable_offset)
      error($sformatf("replay: the enable write starts %0d cycles after the release, %0d after the power-up reset",
                      cycle - release_cycle, enable_offset));
    set_enable('1);
    while (cycle - release_cycle < replay_holds.size())
      @(tick);
    replay_playing = 1'b0;

    if (replay_taken != replay_records.size())
      replay_miss($sformatf("%0d records taken after the release, %0d after the power-up reset",
                            replay_taken, replay_records.size()));
    read_replay_counts(counts);
    for (int i = 0; i <= 3 * NUM_DEV; i++)
      if (counts[i] != replay_counts[i])
        replay_miss($sformatf("counter word %0d reads %0d after the release, %0d after the power-up reset",
                              i, counts[i], replay_counts[i]));
    check_counters("replay");
    $display("replay: %0d cycles of dev_hold and %0d records compared after the core reset, %0d differ",
             replay_holds.size(), replay_taken, replay_misses);
  endtask

  task automatic run_reset_core();
    localparam int FIRST = 6;
    bit [31:0]     value;
    int unsigned   fail_before;
    int unsigned   fail_earlier;
    longint        accepted;
    bit [UP_W-1:0] offered;
    longint        first_at;

    replay_record();

    // traffic until the FIFO write pointer has wrapped past 512 and records are queued
    up_mode = UP_RANDOM;
    up_pct  = 60;
    set_traffic(80, 25);
    stream_on = 1'b1;
    while (model.taken_total < 600 && cycle < 20000)
      @(tick);
    up_mode = UP_LOW;
    cycles(60);
    up_mode = UP_RANDOM;
    cycles(6);
    fail_earlier = model.fail_count[0];
    cycles(6);
    fail_before = model.fail_count[0];

    // reset in mid-traffic, a counter read while it is applied
    @(tick);
    core_reset_req = 1'b1;
    fork
      begin
        axi_read(REG_FAIL, 1'b0, value, accepted);
        if (value != 0 && (value < fail_earlier || value > fail_before))
          error($sformatf("reset_core: FAIL_COUNT[0] read %0d during the reset, expected 0 or %0d to %0d",
                          value, fail_earlier, fail_before));
      end
      cycles(12);
    join
    @(tick);
    stream_on = 1'b0;

    // a failing word and an AXI access in the first cycle after the reset ends
    fail_once[2]   = 1'b1;
    core_reset_req = 1'b0;
    axi_read(REG_FAIL + 12'h008, 1'b0, value, accepted);
    if (value != 0)
      error($sformatf("reset_core: FAIL_COUNT[2] read %0d in the first cycle after the reset", value));
    cycles(RESET_SETTLE + 12);
    check_counters("reset_core after the reset");

    // reset with a record offered and up_ready low
    stream_on = 1'b1;
    up_mode = UP_RANDOM;
    cycles(600);
    up_mode = UP_LOW;
    while (up_valid !== 1'b1 && cycle < 40000)
      @(tick);
    cycles(4);
    core_reset(10);
    repeat (50) @(up_sample);
    if (!offer_pending)
      error("reset_core: no record was offered across the core reset");
    up_mode = UP_RANDOM;
    cycles(600);
    drain("reset_core");
    check_counters("reset_core");

    // every device failing, a record offered and up_ready low when the reset is applied
    set_react(HOLD_REACT_MAX - 1);
    write(REG_DISCARD, 32'h0000_0D15);
    model.discard_count = 32'h0000_0D15;
    set_traffic(100, 40);
    stream_on = 1'b1;
    up_mode = UP_RANDOM;
    cycles(300);
    up_mode = UP_LOW;
    while (!offer_pending && cycle < 60000)
      @(tick);
    cycles(8);
    offered = offer_value;
    if (!offer_pending || model.outstanding() < 16)
      error($sformatf("reset_core: %0d records queued and offer_pending %0b when the reset was applied",
                      model.outstanding(), offer_pending));

    // clk_cfg registers keep their values, a counter reads 0 or its old value
    @(tick);
    core_reset_req = 1'b1;
    fork
      begin
        axi_read(REG_DEV_ENABLE, 1'b0, value, accepted);
        if (value[15:0] != 16'hFFFF)
          error($sformatf("reset_core: DEV_ENABLE read %h during the reset", value));
        axi_read(REG_HOLD_REACT, 1'b0, value, accepted);
        if (value[3:0] != 4'(HOLD_REACT_MAX - 1))
          error($sformatf("reset_core: HOLD_REACT read %0d during the reset, %0d was written",
                          value[3:0], HOLD_REACT_MAX - 1));
        axi_read(REG_DISCARD, 1'b0, value, accepted);
        if (value != 0 && value != 32'h0000_0D15)
          error($sformatf("reset_core: DISCARD_COUNT read %h during the reset, expected 0 or 00000d15", value));
      end
      cycles(30);
    join

    // a failing word on every device in the first cycle after the reset is a stopped word
    @(tick);
    stream_on      = 1'b0;
    disobey        = '1;
    fail_once      = '1;
    core_reset_req = 1'b0;
    @(tick);
    disobey = '0;

    // the first word that the hold history makes active is compared
    first_at = -1;
    fork
      check_settled("reset_core with a record offered");
      while (first_at < 0 && cycle < release_cycle + 60) begin
        if (!sequencer_history[model.react_at(cycle + 2)][FIRST]) begin
          fail_once[FIRST] = 1'b1;
          first_at = cycle + 1;
        end
        @(tick);
      end
    join
    if (first_at < 0)
      error($sformatf("reset_core: device %0d had no active word within 60 cycles of the reset", FIRST));
    cycles(16);
    expect_read(REG_FAIL + 12'(4 * FIRST), 32'd1, '1, "reset_core: FAIL_COUNT after the first active word");
    expect_read(REG_DEV_ENABLE, 32'h0000_FFFF, 32'h0000_FFFF, "reset_core: DEV_ENABLE after the reset");
    expect_read(REG_HOLD_REACT, 32'(HOLD_REACT_MAX - 1), 32'h0000_000F, "reset_core: HOLD_REACT after the reset");

    // the offered record is taken first and is not counted, then the FIFO restarts empty
    if (!offer_pending || offer_value != offered)
      error($sformatf("reset_core: the record %h offered at the reset was not held through it", offered));
    take_records(1);
    if (model.upload_slack != 1 || model.upload_count != 0)
      error($sformatf("reset_core: %0d records from before the reset and %0d after it were taken first",
                      model.upload_slack, model.upload_count));
    $display("reset_core: record %h held through the reset, device %0d first active in cycle %0d, %0d after the release",
             offered, FIRST, first_at, first_at - release_cycle);
    stream_on = 1'b1;
    up_mode = UP_RANDOM;
    cycles(300);
    drain("reset_core with a record offered");
    expect_read(REG_UPLOAD, model.upload_count, '1, "reset_core: UPLOAD_COUNT without the record completed in the restart");
    check_counters("reset_core with a record offered");
    check_balance("reset_core with a record offered");

    replay_play();
  endtask

  task automatic run_reset_cfg();
    bit [31:0]     value;
    longint        accepted;
    longint        responded;
    bit            ready_seen;
    bit [UP_W-1:0] offered;
    longint        taken_before;
    up_mode = UP_RANDOM;
    up_pct  = 60;
    set_traffic(80, 25);
    stream_on = 1'b1;
    cycles(400);

    // a write whose data never comes is abandoned by the reset
    @(tick);
    quiet  = '1;
    window = '1;
    @(cfg_drive);
    axil_awaddr  = REG_DEV_ENABLE;
    axil_awvalid = 1'b1;
    @(cfg_sample);
    @(cfg_drive);
    rst_cfg_n    = 1'b0;
    axil_awvalid = 1'b0;
    model.set_enable('0);
    ready_seen = 1'b0;
    repeat (4) begin
      @(cfg_sample);
      ready_seen |= axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1;
      if (axil_bvalid === 1'b1)
        error("reset_cfg: a write response came for the abandoned write");
    end
    if (ready_seen)
      error("reset_cfg: an AXI ready was 1 while rst_cfg_n was applied");

    // an access in the first cycle after the reset ends
    @(cfg_drive);
    rst_cfg_n = 1'b1;
    axi_read(REG_DEV_ENABLE, 1'b1, value, accepted);
    if (value[15:0] != 16'h0000)
      error($sformatf("reset_cfg: DEV_ENABLE read %h after the reset", value));
    expect_read(REG_HOLD_REACT, 32'(HOLD_REACT_MAX), 32'h0000_000F, "reset_cfg: HOLD_REACT");
    repeat (10) begin
      @(cfg_sample);
      if (axil_bvalid === 1'b1)
        error("reset_cfg: a write response came for the abandoned write");
    end
    cycles(13);
    quiet  = '0;
    window = '0;

    // devices stay disabled: failing words give nothing
    cycles(200);
    stream_on = 1'b0;
    cycles(12);
    check_counters("reset_cfg while disabled");
    stream_on = 1'b1;
    set_enable('1);
    cycles(300);
    drain("reset_cfg");
    check_counters("reset_cfg");

    // registers away from their reset values, counters away from 0
    set_react(1);
    write(REG_DISCARD, 32'h0000_0C0F);
    model.discard_count = 32'h0000_0C0F;
    write(REG_DROP + 12'h01C, 32'h0000_0A07);
    model.drop_count[7] = 32'h0000_0A07;

    // every device failing, a record offered and up_ready low when the reset is applied
    set_traffic(100, 40);
    stream_on = 1'b1;
    up_mode = UP_RANDOM;
    cycles(300);
    up_mode = UP_LOW;
    while (!offer_pending && cycle < 60000)
      @(tick);
    cycles(4);
    if (!offer_pending || model.outstanding() < 16)
      error($sformatf("reset_cfg: %0d records queued and offer_pending %0b before the reset",
                      model.outstanding(), offer_pending));

    // words up to the cycle before the reset are compared, later ones are kept passing
    align_cfg();
    @(tick);
    quiet  = '1;
    window = '1;
    model.set_enable('0);
    model.set_react(HOLD_REACT_MAX, cycle + 1);
    offered      = offer_value;
    taken_before = model.taken_total;
    @(cfg_drive);
    rst_cfg_n = 1'b0;

    // the upload carries on while clk_cfg is in reset
    ready_seen = 1'b0;
    for (int i = 0; i < 12; i++) begin
      @(cfg_sample);
      ready_seen |= axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1;
      if (i == 3)
        up_mode = UP_HIGH;
    end
    up_mode = UP_LOW;
    if (ready_seen)
      error("reset_cfg: an AXI ready was 1 while rst_cfg_n was applied in mid-traffic");
    if (model.taken_total == taken_before)
      error($sformatf("reset_cfg: no record was taken while rst_cfg_n was applied, %h stayed offered", offered));
    $display("reset_cfg: %0d records taken while rst_cfg_n was applied, the first %h",
             model.taken_total - taken_before, offered);

    // a write in the first cycle after the reset ends
    @(cfg_drive);
    rst_cfg_n = 1'b1;
    axi_write(REG_DEV_ENABLE, 32'h0000_FFFF, 4'hF, 0, 0, 1'b1, accepted, responded);
    model.set_enable('1);
    cycles(13);
    quiet  = '0;
    window = '0;
    expect_read(REG_DEV_ENABLE, 32'h0000_FFFF, 32'h0000_FFFF, "reset_cfg: DEV_ENABLE written in the first cycle after the reset");
    expect_read(REG_HOLD_REACT, 32'(HOLD_REACT_MAX), 32'h0000_000F, "reset_cfg: HOLD_REACT back at its cap");
    expect_read(REG_DISCARD, 32'h0000_0C0F, '1, "reset_cfg: DISCARD_COUNT kept through the reset");
    expect_read(REG_DROP + 12'h01C, 32'h0000_0A07, '1, "reset_cfg: DROP_COUNT[7] kept through the reset");
    expect_read(REG_UPLOAD, model.upload_count, '1, "reset_cfg: UPLOAD_COUNT after the reset");

    up_mode = UP_RANDOM;
    cycles(300);
    drain("reset_cfg with a record offered");
    check_counters("reset_cfg with a record offered");
  endtask

  task automatic run_reset_up();
    localparam int FIFO_RECORDS = 512;
    bit [31:0]     value;
    bit [31:0]     status;
    bit [31:0]     discards;
    bit [31:0]     flushed;
    bit [UP_W-1:0] offered;
    int unsigned   queued;
    int unsigned   uploaded;
    longint        made;
    longint        taken;
    longint        released;
    real           rate;
    up_mode = UP_RANDOM;
    up_pct  = 60;
    set_traffic(80, 25);
    stream_on = 1'b1;
    while (model.taken_total < 600 && cycle < 20000)
      @(tick);
    up_mode = UP_LOW;
    cycles(80);
    up_mode = UP_RANDOM;
    cycles(5);

    @(up_drive);
    rst_up_n = 1'b0;
    model.up_reset();
    repeat (6) @(up_drive);
    up_mode  = UP_HIGH;
    up_ready = 1'b1;
    rst_up_n = 1'b1;
    cycles(400);
    drain("reset_up");
    $display("reset_up: %0d records discarded", model.discard_count);
    if (model.discard_count == 0)
      error("reset_up: the upload reset found the FIFO empty");
    check_counters("reset_up");
    check_balance("reset_up");

    // FIFO full, devices failing, a record offered and up_ready low when the reset is applied
    discards = model.discard_count;
    set_traffic(80, 25);
    stream_on = 1'b1;
    up_mode = UP_RANDOM;
    cycles(200);
    up_mode = UP_LOW;
    status = '0;
    while (!status[5] && cycle < 60000)
      read_status(status, "reset_up");
    if (!status[5])
      error("reset_up: STATUS never showed the upload FIFO full");

    cycles(100);

    // records made after this point cannot enter the full FIFO, and the reset must keep them
    queued = model.outstanding();
    made   = model.made_total;
    cycles(40);
    if (!offer_pending || model.made_total == made)
      error("reset_up: no record offered or no device failing before the reset");
    offered  = offer_value;
    taken    = model.taken_total;
    uploaded = model.upload_count;

    @(up_drive);
    rst_up_n = 1'b0;
    model.up_reset();
    withdrawn_value = offered;
    withdrawn_armed = 1'b1;
    fork
      begin
        read(REG_UPLOAD, value);
        if (value != uploaded)
          error($sformatf("reset_up: UPLOAD_COUNT read %0d while rst_up_n was applied, %0d records were taken",
                          value, uploaded));
      end
      repeat (12) @(up_drive);
    join

    // a transfer offered in the first cycle after the reset ends
    @(up_drive);
    up_mode  = UP_HIGH;
    up_ready = 1'b1;
    rst_up_n = 1'b1;
    released = cycle;
    while (model.taken_total == taken && cycle < released + 2000)
      @(tick);
    if (model.taken_total == taken)
      error("reset_up: no record was taken after the reset with the partitions holding records");

    // the flush has counted its discards before the first record after it
    read(REG_DISCARD, value);
    flushed = value - discards;
    $display("reset_up: %0d records discarded with the FIFO full and %0d queued, first taken %0d cycles after the release",
             flushed, queued, cycle - released);
    if (flushed < FIFO_RECORDS || flushed > queued)
      error($sformatf("reset_up: DISCARD_COUNT rose by %0d, expected %0d to %0d (the records queued once the FIFO was full)",
                      flushed, FIFO_RECORDS, queued));
    measure_upload(1000, 32, rate);
    $display("reset_up: upload %0.3f records per clk_up cycle after the reset", rate);
    if (rate < 0.95)
      error($sformatf("reset_up: upload gave %0.3f records per clk_up cycle after the reset", rate));
    drain("reset_up with the FIFO full");
    withdrawn_armed = 1'b0;
    if (model.discard_count != value)
      error($sformatf("reset_up: DISCARD_COUNT was %0d after the flush, but %0d records never arrived",
                      flushed, model.discard_count - discards));
    check_counters("reset_up with the FIFO full");
    check_balance("reset_up with the FIFO full");
  endtask

  task automatic run_axil();
    bit [31:0] value;
    bit [31:0] old_value;
    longint    accepted;
    longint    responded;
    longint    read_at;
    longint    write_at;
    int        seen_old;
    int        seen_new;
    bit        counted;
    bit [11:0] unmapped [5] = '{12'h01C, 12'h0FC, 12'h1C0, 12'h400, 12'hFFC};
    bit [11:0] pattern_regs [3] = '{REG_FAIL, REG_DROP, REG_SKIP};
    bit [11:0] read_addresses [2] = '{REG_ID, REG_DEV_ENABLE};
    bit [31:0] read_values [2] = '{ID_REVISION, 32'h0000_FFFF};
    int        reads_sent;
    int        reads_done;
    bit        held_valid;
    bit [31:0] held_data;

    // identification, address bits 1..0 ignored
    expect_read(REG_ID, ID_REVISION, '1, "axil: ID");
    expect_read(12'h003, ID_REVISION, '1, "axil: ID at 0x003");
    expect_status(32'h0, 32'h0000_007F, "axil: STATUS at idle");

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'h0, '1, "axil: unmapped address");
    end
    write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_REVISION, '1, "axil: ID after a write");

    // every counter bit written both ways
    for (int d = 0; d < NUM_DEV; d++) begin
      bit [31:0] pattern;
      pattern = 32'hA5C3_5A3C ^ {4{8'(d)}};
      foreach (pattern_regs[i]) begin
        write(pattern_regs[i] + 12'(4 * d), pattern);
        expect_read(pattern_regs[i] + 12'(4 * d), pattern, '1, "axil: counter pattern");
        write(pattern_regs[i] + 12'(4 * d), ~pattern);
        expect_read(pattern_regs[i] + 12'(4 * d), ~pattern, '1, "axil: counter pattern inverted");
      end
      model.fail_count[d] = ~pattern;
      model.drop_count[d] = ~pattern;
      model.skip_count[d] = ~pattern;
    end

    // write strobes on a counter
    write(REG_FAIL + 12'h010, 32'h1122_3344);
    axi_write(REG_FAIL + 12'h010, 32'hAABB_CCDD, 4'b0101, 0, 0, 1'b0, accepted, responded);
    expect_read(REG_FAIL + 12'h010, 32'h11BB_33DD, '1, "axil: FAIL_COUNT[4] after a strobed write");
    model.fail_count[4] = 32'h11BB_33DD;

    // address before data and data before address
    axi_write(REG_UPLOAD, 32'd5, 4'hF, 0, 3, 1'b0, accepted, responded);
    expect_read(REG_UPLOAD, 32'd5, '1, "axil: UPLOAD_COUNT written address first");
    model.upload_count = 5;
    axi_write(REG_DISCARD, 32'd7, 4'hF, 4, 0, 1'b0, accepted, responded);
    expect_read(REG_DISCARD, 32'd7, '1, "axil: DISCARD_COUNT written data first");
    model.discard_count = 7;
    write(REG_DROP + 12'h00C, 32'd9);
    expect_read(REG_DROP + 12'h00C, 32'd9, '1, "axil: DROP_COUNT[3]");
    model.drop_count[3] = 9;
    write(REG_DROP_STICKY, 32'hFFFF_FFFF);
    model.write_sticky(32'hFFFF_FFFF, 4'hF);
    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF, "axil: DROP_STICKY after writing ones");

    // HOLD_REACT with every device disabled
    set_enable('0);
    write(REG_HOLD_REACT, 32'h0000_000F);
    expect_read(REG_HOLD_REACT, 32'(HOLD_REACT_MAX), 32'h0000_000F, "axil: HOLD_REACT above its cap");
    write(REG_HOLD_REACT, 32'h0);
    expect_read(REG_HOLD_REACT, 32'h0, 32'h0000_000F, "axil: HOLD_REACT of 0");
    write(REG_HOLD_REACT, 32'(HOLD_REACT_MAX));
    axi_write(REG_DEV_ENABLE, 32'h0000_A5A5, 4'b0001, 0, 0, 1'b0, accepted, responded);
    expect_read(REG_DEV_ENABLE, 32'h0000_00A5, 32'h0000_FFFF, "axil: DEV_ENABLE after a strobed write");
    model.set_enable(16'h00A5);
    cycles(13);
    set_enable('1);

    // read and write of one address in the same cycle
    write(REG_FAIL + 12'h01C, 32'h0000_0A0A);
    fork
      axi_write(REG_FAIL + 12'h01C, 32'h0000_0B0B, 4'hF, 0, 0, 1'b0, write_at, responded);
      axi_read(REG_FAIL + 12'h01C, 1'b0, value, read_at);
    join
    if (read_at <= write_at && value != 32'h0000_0A0A)
      error($sformatf("axil: read accepted with the write (cycles %0d, %0d) returned %h, not the old value",
                      read_at, write_at, value));
    if (read_at > write_at && value != 32'h0000_0B0B)
      error($sformatf("axil: read accepted after the write returned %h", value));
    if (read_at != write_at)
      $display("axil: the read and the write were accepted in clk_cfg cycles %0d and %0d", read_at, write_at);
    expect_read(REG_FAIL + 12'h01C, 32'h0000_0B0B, '1, "axil: FAIL_COUNT[7] after the collision");
    model.fail_count[7] = 32'h0000_0B0B;

    // a counter written in the cycle it counts: the word is moved across the write, and each
    // result must be the written value or one more, switching once from one to the other
    seen_old = 0;
    seen_new = 0;
    counted  = 1'b0;
    for (int offset = -12; offset <= 8; offset++) begin
      @(tick);
      fork
        begin
          if (offset > 0)
            cycles(offset);
          fail_once[9] = 1'b1;
        end
        begin
          if (offset < 0)
            cycles(-offset);
          axi_write(REG_FAIL + 12'h024, 32'h0000_1000, 4'hF, 0, 0, 1'b0, accepted, responded);
        end
      join
      cycles(16);
      read(REG_FAIL + 12'h024, value);
      if (value == 32'h0000_1001) begin
        seen_new++;
      end else if (value == 32'h0000_1000) begin
        seen_old++;
        if (counted)
          error($sformatf("axil: a failing word %0d cycles after the write was lost", offset));
      end else begin
        error($sformatf("axil: FAIL_COUNT[9] read %h after a write of 1000 and one failing word", value));
      end
      if (value == 32'h0000_1000)
        counted = 1'b0;
      else
        counted = 1'b1;
    end
    model.fail_count[9] = value;
    if (seen_old == 0 || seen_new == 0)
      error($sformatf("axil: the sweep did not cross the write (%0d old, %0d counted)", seen_old, seen_new));

    // stalled responses
    response_stall = 3;
    write(REG_FAIL + 12'h028, 32'h0000_0C0C);
    expect_read(REG_FAIL + 12'h028, 32'h0000_0C0C, '1, "axil: FAIL_COUNT[10] with stalled responses");
    model.fail_count[10] = 32'h0000_0C0C;
    response_stall = 0;

    // two reads outstanding, araddr moving after each is taken
    reads_sent = 0;
    @(cfg_drive);
    axil_rready = 1'b0;
    repeat (12) begin
      axil_arvalid = reads_sent < 2;
      axil_araddr  = (reads_sent < 2) ? read_addresses[reads_sent] : 12'($urandom);
      @(cfg_sample);
      if (axil_arvalid && axil_arready === 1'b1)
        reads_sent++;
      if (axil_rvalid === 1'b1 && held_valid && axil_rdata !== held_data)
        error("axil: read data changed while rready was low");
      held_valid = axil_rvalid === 1'b1;
      held_data  = axil_rdata;
      @(cfg_drive);
    end
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    reads_done = 0;
    for (int step = 0; step < 20 && reads_done < reads_sent; step++) begin
      @(cfg_sample);
      if (axil_rvalid === 1'b1) begin
        if (axil_rdata !== read_values[reads_done])
          error($sformatf("axil: read %0d of two outstanding returned %h, expected %h",
                          reads_done, axil_rdata, read_values[reads_done]));
        reads_done++;
      end
      @(cfg_drive);
    end
    if (reads_done != reads_sent)
      error($sformatf("axil: %0d of %0d outstanding reads returned data", reads_done, reads_sent));
    if (reads_sent < 2)
      $display("axil: the second read address waited for the first data");

    // traffic after all the writes
    up_mode = UP_RANDOM;
    set_traffic(70, 20);
    stream_on = 1'b1;
    cycles(300);
    drain("axil");
    check_counters("axil");
  endtask

  // cycles from an aligned tick to the hold flag's response to HOLD_REACT
  task automatic react_response(int unsigned value, int d, output int latency);
    longint start_tick;
    longint changed;
    longint accepted;
    longint responded;
    bit     previous;
    align_cfg();
    start_tick = cycle;
    previous   = hold_now[d];
    changed    = -1;
    fork
      axi_write(REG_HOLD_REACT, 32'(value), 4'hF, 0, 0, 1'b0, accepted, responded);
      repeat (40) begin
        @(tick);
        if (hold_now[d] != previous && changed < 0)
          changed = cycle;
      end
    join
    latency = -1;
    if (changed < 0) begin
      error($sformatf("drop_phase: hold of device %0d did not respond to HOLD_REACT %0d", d, value));
    end else begin
      model.set_react(value, changed);
      latency = int'(changed - start_tick);
    end
    cycles(HOLD_HIST + 4);
  endtask

  // seven failing words meet six free entries while HOLD_REACT rises from 0 to
  // 4, so the device treats words as active that its reserve at 0 did not
  // cover. the seventh is dropped if the new value reaches the channel 2 to 7
  // cycles after the first word, and the schedule aims at the middle.
  task automatic run_drop_phase();
    localparam int DROPPER = 1;
    localparam int PROBE   = 9;
    int        react_latency;
    int        fall_latency;
    int        collide_at;
    int        offsets [3] = '{0, -1, 1};
    int        last_word;
    int        first_word;
    int        lead;
    int        drop_edge;
    string     phase;
    string     clear;
    bit [31:0] value;
    int        drops;
    longint    start_tick;
    longint    accepted;
    longint    responded;

    set_react(0);

    // counter write against a failing word
    // the sweep runs first so that its records sit in the FIFO and never take
    // the places freed later for the dropping device
    collide_at = -1;
    for (int offset = 0; offset <= 24 && collide_at < 0; offset++) begin
      align_cfg();
      fork
        begin
          axi_write(REG_HOLD_REACT, 32'h0, 4'hF, 0, 0, 1'b0, accepted, responded);
          axi_write(REG_FAIL + 12'(4 * PROBE), 32'h0000_2000, 4'hF, 0, 0, 1'b0, accepted, responded);
        end
        begin
          cycles(offset);
          fail_once[PROBE] = 1'b1;
        end
      join
      cycles(16);
      read(REG_FAIL + 12'(4 * PROBE), value);
      if (value == 32'h0000_2001)
        collide_at = offset;
      else if (value != 32'h0000_2000)
        error($sformatf("drop_phase: FAIL_COUNT[%0d] read %h after a write of 2000 and one failing word", PROBE, value));
      model.fail_count[PROBE] = value;
    end
    if (collide_at < 0)
      error("drop_phase: no failing word was kept by a FAIL_COUNT write");

    // one device fails every word behind a stopped upload until its skid is full
    up_mode = UP_LOW;
    set_traffic(100, 0);
    fail_pct[DROPPER] = 100;
    model.stall(DROPPER);
    stream_on = 1'b1;
    while (!model.skid_known[DROPPER] && cycle < 6000)
      @(tick);
    if (!model.skid_known[DROPPER])
      error($sformatf("drop_phase: device %0d was never held behind the stopped upload", DROPPER));
    check_held_records(DROPPER, "drop_phase");
    model.hold_checked[DROPPER] = 1'b1;
    cycles(40);
    stream_on = 1'b0;
    fail_pct[DROPPER] = 0;
    cycles(12);
    expect_status(32'h20 | (32'h1 << (DROPPER / QUAD_DEV)), 32'h3F, "drop_phase: STATUS with the upload stopped");
    check_counters("drop_phase with a full skid");
    free_skid(DROPPER, 6);

    // HOLD_REACT latency, six entries free
    model.hold_checked[DROPPER] = 1'b0;
    react_response(HOLD_REACT_MAX, DROPPER, react_latency);
    react_response(0, DROPPER, fall_latency);
    model.hold_checked[DROPPER] = 1'b1;
    if (fall_latency != react_latency)
      error($sformatf("drop_phase: HOLD_REACT took %0d cycles to raise hold and %0d to lower it",
                      react_latency, fall_latency));
    $display("drop_phase: HOLD_REACT reaches the hold decision %0d cycles and a counter write meets a word %0d cycles after an aligned tick",
             react_latency, collide_at);

    // drops against a DROP_STICKY clear
    // the clear is taken to reach its register at the edge where a counter
    // write lands, as both are clk_core registers written from clk_cfg
    foreach (offsets[i]) begin
      last_word  = collide_at + offsets[i];
      first_word = last_word - 6;
      lead       = react_latency - first_word - 1;
      if (react_latency < 0 || collide_at < 0 || first_word < 0 || lead < 2 || lead > 7) begin
        error($sformatf("drop_phase: no schedule places a drop %0d cycles from the sticky clear", offsets[i]));
        break;
      end
      if (i > 0) begin
        set_react(0);
        free_skid(DROPPER, 6);
      end
      align_cfg();
      start_tick = cycle;
      drops      = model.drop_count[DROPPER];
      model.set_react(HOLD_REACT_MAX, start_tick + react_latency);
      model.drop_allowed[DROPPER] = 1'b1;
      disobey[DROPPER] = 1'b1;
      fork
        begin
          axi_write(REG_HOLD_REACT, 32'(HOLD_REACT_MAX), 4'hF, 0, 0, 1'b0, accepted, responded);
          axi_write(REG_DROP_STICKY, 32'(1) << DROPPER, 4'hF, 0, 0, 1'b0, accepted, responded);
        end
        begin
          cycles(first_word);
          repeat (7) begin
            fail_once[DROPPER] = 1'b1;
            @(tick);
          end
        end
      join
      cycles(20);
      disobey[DROPPER] = 1'b0;
      model.drop_allowed[DROPPER] = 1'b0;

      // a clear after the drop leaves the bit clear
      if (offsets[i] < 0)
        model.clear_sticky(16'(1) << DROPPER);
      drop_edge = int'(start_tick) + last_word + 5;
      phase     = (drop_edge % 2 == int'(cfg_edge_odd)) ? "with" : "between";
      clear     = (offsets[i] == 0) ? "in the same cycle" : (offsets[i] < 0) ? "a cycle later" : "a cycle earlier";
      $display("drop_phase: drop at clk_core edge %0d, %s clk_cfg edges, DROP_STICKY cleared %s",
               drop_edge, phase, clear);
      if (model.drop_count[DROPPER] != drops + 1)
        error($sformatf("drop_phase: the model expects %0d drops from the schedule, not one",
                        model.drop_count[DROPPER] - drops));
      expect_read(REG_DROP + 12'(4 * DROPPER), model.drop_count[DROPPER], '1, "drop_phase: DROP_COUNT");
      expect_read(REG_FAIL + 12'(4 * DROPPER), model.fail_count[DROPPER], '1, "drop_phase: FAIL_COUNT");
      expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF, "drop_phase: DROP_STICKY after the drop");
      write(REG_DROP_STICKY, 32'(1) << DROPPER);
      model.clear_sticky(16'(1) << DROPPER);
      expect_read(REG_DROP_STICKY, 32'h0, 32'h0000_FFFF, "drop_phase: DROP_STICKY after its clear");
    end

    write(REG_DROP + 12'(4 * DROPPER), 32'h0);
    model.drop_count[DROPPER] = 0;
    expect_read(REG_DROP + 12'(4 * DROPPER), 32'h0, '1, "drop_phase: DROP_COUNT after its clear");
    model.unstall(DROPPER);
    drain("drop_phase");
    check_counters("drop_phase");
  endtask

  // one dropped word of device d, on the drop_phase schedule with the word lead in the middle of its window
  task automatic drop_once(int d, string what);
    int     react_latency;
    int     fall_latency;
    int     first_word;
    int     drops;
    longint limit;
    longint start_tick;
    longint accepted;
    longint responded;

    set_react(0);
    up_mode = UP_LOW;
    set_traffic(100, 0);
    fail_pct[d] = 100;
    model.stall(d);
    stream_on = 1'b1;
    limit = cycle + 4000;
    while (!model.skid_known[d] && cycle < limit)
      @(tick);
    if (!model.skid_known[d])
      error($sformatf("%s: device %0d was never held behind the stopped upload", what, d));
    check_held_records(d, what);
    model.hold_checked[d] = 1'b1;
    cycles(40);
    stream_on = 1'b0;
    fail_pct[d] = 0;
    cycles(12);
    free_skid(d, 6);

    model.hold_checked[d] = 1'b0;
    react_response(HOLD_REACT_MAX, d, react_latency);
    react_response(0, d, fall_latency);
    model.hold_checked[d] = 1'b1;
    first_word = react_latency - 5;
    if (react_latency < 0 || first_word < 0) begin
      error($sformatf("%s: no schedule drops a word of device %0d", what, d));
      return;
    end

    align_cfg();
    start_tick = cycle;
    drops      = model.drop_count[d];
    model.set_react(HOLD_REACT_MAX, start_tick + react_latency);
    model.drop_allowed[d] = 1'b1;
    disobey[d] = 1'b1;
    fork
      axi_write(REG_HOLD_REACT, 32'(HOLD_REACT_MAX), 4'hF, 0, 0, 1'b0, accepted, responded);
      begin
        cycles(first_word);
        repeat (7) begin
          fail_once[d] = 1'b1;
          @(tick);
        end
      end
    join
    cycles(20);
    disobey[d] = 1'b0;
    model.drop_allowed[d] = 1'b0;
    if (model.drop_count[d] != drops + 1)
      error($sformatf("%s: the model expects %0d drops of device %0d from the schedule, not one",
                      what, model.drop_count[d] - drops, d));
    expect_read(REG_DROP + 12'(4 * d), model.drop_count[d], '1, {what, ": DROP_COUNT"});
    model.unstall(d);
    drain(what);
  endtask

  task automatic write_sticky(bit [31:0] data, bit [3:0] strb, string what);
    longint accepted;
    longint responded;
    axi_write(REG_DROP_STICKY, data, strb, 0, 0, 1'b0, accepted, responded);
    model.write_sticky(data, strb);
    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF,
                $sformatf("sticky_rw1c: DROP_STICKY after %s (%h, strobes %b)", what, data, strb));
  endtask

  task automatic run_sticky_rw1c();
    drop_once(9, "sticky_rw1c");
    drop_once(2, "sticky_rw1c");
    if (model.drop_sticky != 16'h0204)
      error($sformatf("sticky_rw1c: the model holds DROP_STICKY %h after drops of devices 2 and 9", model.drop_sticky));
    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF, "sticky_rw1c: DROP_STICKY after the drops");

    write_sticky(32'h0000_0004, 4'hF, "a write of bit 2");
    write_sticky(32'h0000_0000, 4'hF, "a write of 0");
    write_sticky(32'hFFFF_FDFF, 4'hF, "a write of 1 to every other bit");
    write_sticky(32'hFFFF_FFFF, 4'hD, "a write of ones with byte 1 not strobed");
    write_sticky(32'h0000_0200, 4'h2, "a write of bit 9");
    if (model.drop_sticky != '0)
      error($sformatf("sticky_rw1c: the model holds DROP_STICKY %h after both bits were written 1", model.drop_sticky));
    check_counters("sticky_rw1c");
  endtask

  // partition 1 idle and the others failing behind a stalled upload until STATUS shows the FIFO full
  task automatic fill_fifo(string what);
    bit [31:0] status;
    longint    limit;
    up_mode = UP_LOW;
    set_traffic(100, 50);
    for (int d = QUAD_DEV; d < 2 * QUAD_DEV; d++)
      fail_pct[d] = 0;
    stream_on = 1'b1;
    limit  = cycle + 3000;
    status = '0;
    while (!status[5] && cycle < limit)
      read_status(status, what);
    stream_on = 1'b0;
    if (!status[5])
      error($sformatf("%s: STATUS never showed the upload FIFO full", what));
    cycles(12);
  endtask

  // a write to STATUS changes no bit but FIFO_FULL_SEEN
  task automatic write_status(bit [31:0] data, bit [3:0] strb, string what);
    bit [31:0] old_value;
    bit [31:0] new_value;
    longint    accepted;
    longint    responded;
    read(REG_STATUS, old_value);
    axi_write(REG_STATUS, data, strb, 0, 0, 1'b0, accepted, responded);
    model.write_status(data, strb);
    read(REG_STATUS, new_value);
    if (((old_value ^ new_value) & ~FULL_SEEN) != 0)
      error($sformatf("full_seen: STATUS went from %h to %h across %s (%h, strobes %b)",
                      old_value, new_value, what, data, strb));
    check_full_seen(new_value, 1'b1, $sformatf("full_seen: after %s (%h, strobes %b)", what, data, strb));
  endtask

  task automatic cfg_reset(int length);
    @(cfg_drive);
    rst_cfg_n = 1'b0;
    model.set_enable('0);
    model.set_react(HOLD_REACT_MAX, cycle + 1);
    repeat (length) @(cfg_drive);
    rst_cfg_n = 1'b1;
  endtask

  task automatic up_reset(int length);
    @(up_drive);
    rst_up_n = 1'b0;
    model.up_reset();
    repeat (length) @(up_drive);
    rst_up_n = 1'b1;
  endtask

  task automatic run_full_seen();
    localparam bit [31:0] FILLED = 32'h2D;
    bit [31:0] status;
    longint    limit;

    expect_read(REG_ID, ID_REVISION, '1, "full_seen: ID");
    expect_status(32'h0, 32'h0000_003F, "full_seen: STATUS at the start");

    // set while the FIFO is full
    fill_fifo("full_seen");
    expect_status(FILLED, 32'hFFFF_FFFF, "full_seen: STATUS with the FIFO full and partitions 0, 2 and 3 busy");
    write_status(32'h0000_0000, 4'hF, "a write of 0");
    write_status(FULL_SEEN, 4'hE, "a write of bit 6 with byte 0 not strobed");
    write_status(~FULL_SEEN, 4'hF, "a write of 1 to every other bit");
    write_status(FULL_SEEN, 4'h1, "a write of bit 6 with the FIFO full");
    write_status(32'hFFFF_FFFF, 4'hF, "a write of ones with the FIFO full");

    // kept after the drain, cleared by a write of 1
    drain("full_seen");
    expect_status(32'h0, 32'hFFFF_FFFF, "full_seen: STATUS after the drain");
    write_status(32'h0000_0000, 4'hF, "a write of 0 after the drain");
    write_status(FULL_SEEN, 4'hE, "a write of bit 6 with byte 0 not strobed after the drain");
    write_status(~FULL_SEEN, 4'hF, "a write of 1 to every other bit after the drain");
    write_status(FULL_SEEN, 4'h1, "a write of bit 6 after the drain");
    if (model.full_seen)
      error("full_seen: the model kept FIFO_FULL_SEEN after a write of 1 with the FIFO empty");
    expect_status(32'h0, 32'hFFFF_FFFF, "full_seen: STATUS after the clear");

    // rst_cfg_n and rst_up_n alone keep it
    fill_fifo("full_seen");
    cfg_reset(4);
    expect_status(FILLED, 32'hFFFF_FFFF, "full_seen: STATUS after rst_cfg_n");
    set_enable('1);
    up_reset(6);
    expect_status(32'h0, 32'h0000_0040, "full_seen: STATUS after rst_up_n");
    drain("full_seen after rst_up_n");
    write_status(FULL_SEEN, 4'hF, "a write of bit 6 after rst_up_n");

    // no restart of a FIFO that is not full sets it
    up_mode = UP_LOW;
    set_traffic(100, 50);
    stream_on = 1'b1;
    limit = cycle + 1000;
    while (model.outstanding() < 300 && cycle < limit)
      @(tick);
    stream_on = 1'b0;
    cycles(40);
    if (model.full_seen || !model.full_known)
      error("full_seen: the model cannot tell FIFO_FULL_SEEN before the upload reset");
    up_reset(6);
    repeat (8)
      expect_status(32'h0, 32'h0000_0040, "full_seen: STATUS in the restart after rst_up_n");
    drain("full_seen after a restart");

    // rst_core_n clears it, and the restart that follows does not set it again
    fill_fifo("full_seen");
    limit = cycle + 400;
    while (!offer_pending && cycle < limit)
      @(tick);
    if (!offer_pending)
      error("full_seen: no record offered before the core reset");
    expect_status(FILLED, 32'hFFFF_FFFF, "full_seen: STATUS before the core reset");
    core_reset(10);
    repeat (8)
      expect_status(32'h10, 32'h0000_0050, "full_seen: STATUS in the restart after rst_core_n");
    take_records(1);
    status = 32'h10;
    limit  = cycle + 200;
    while (status[4] && cycle < limit)
      read_status(status, "full_seen: STATUS after the restart");
    if (status[4])
      error("full_seen: the FIFO restart did not end once the offered record was taken");
    expect_status(32'h0, 32'h0000_007F, "full_seen: STATUS after the core reset");
    up_mode = UP_RANDOM;
    set_traffic(80, 20);
    stream_on = 1'b1;
    cycles(300);
    drain("full_seen after the core reset");
    check_counters("full_seen");
  endtask

  // rst_cfg_n is applied delay clk_cfg cycles after the response appears. at delay 0
  // it falls ahead of the clk_core edge that follows the clk_cfg edge raising bvalid.
  task automatic write_into_reset(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int delay, string what);
    bit aw_done;
    bit w_done;
    bit ready_seen;
    int step;
    aw_done = 1'b0;
    w_done  = 1'b0;
    @(cfg_drive);
    axil_bready  = 1'b0;
    axil_awaddr  = addr;
    axil_wdata   = data;
    axil_wstrb   = strb;
    axil_awvalid = 1'b1;
    axil_wvalid  = 1'b1;
    for (step = 0; step < 40; step++) begin
      @(cfg_sample);
      if (axil_awvalid && axil_awready === 1'b1)
        aw_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1)
        w_done = 1'b1;
      @(cfg_drive);
      axil_awvalid = !aw_done;
      axil_wvalid  = !w_done;
      if (axil_bvalid === 1'b1)
        break;
    end
    if (axil_bvalid !== 1'b1)
      error($sformatf("%s: write to %h got no response", what, addr));
    repeat (delay) begin
      @(cfg_sample);
      @(cfg_drive);
      if (axil_bvalid !== 1'b1)
        error($sformatf("%s: write response at %h withdrawn before bready", what, addr));
    end

    rst_cfg_n = 1'b0;
    model.set_enable('0);
    model.set_react(HOLD_REACT_MAX, cycle + 1);
    ready_seen = 1'b0;
    repeat (4) begin
      @(cfg_sample);
      ready_seen |= axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1;
      if (axil_bvalid !== 1'b0)
        error($sformatf("%s: the write response at %h stayed valid in rst_cfg_n", what, addr));
    end
    if (ready_seen)
      error($sformatf("%s: an AXI ready was 1 while rst_cfg_n was applied", what));
    @(cfg_drive);
    rst_cfg_n   = 1'b1;
    axil_bready = 1'b1;
    repeat (10) begin
      @(cfg_sample);
      if (axil_bvalid === 1'b1)
        error($sformatf("%s: a response came for the write to %h abandoned by rst_cfg_n", what, addr));
    end
    set_enable('1);
  endtask

  task automatic run_cfg_reset_pending();
    localparam int DROPPER = 11;

    // a DROP_STICKY bit and FIFO_FULL_SEEN set, the FIFO drained
    drop_once(DROPPER, "cfg_reset_pending");
    fill_fifo("cfg_reset_pending");
    drain("cfg_reset_pending");
    expect_status(32'h0, 32'h0000_007F, "cfg_reset_pending: STATUS before the writes");
    if (!model.full_seen || model.drop_sticky != 16'(1) << DROPPER)
      error("cfg_reset_pending: the model did not set FIFO_FULL_SEEN and one DROP_STICKY bit");

    // each write reaches its clk_core register although its response is lost
    write_into_reset(REG_STATUS, FULL_SEEN, 4'h1, 0, "cfg_reset_pending");
    model.write_status(FULL_SEEN, 4'h1);
    expect_status(32'h0, 32'h0000_007F, "cfg_reset_pending: STATUS after a clear held in rst_cfg_n");
    write_into_reset(REG_DROP_STICKY, 32'(1) << DROPPER, 4'hF, 0, "cfg_reset_pending");
    model.write_sticky(32'(1) << DROPPER, 4'hF);
    expect_read(REG_DROP_STICKY, 32'(model.drop_sticky), 32'h0000_FFFF,
                "cfg_reset_pending: DROP_STICKY after a clear held in rst_cfg_n");
    write_into_reset(REG_FAIL + 12'h00C, 32'h1234_5678, 4'hF, 0, "cfg_reset_pending");
    model.fail_count[3] = 32'h1234_5678;
    expect_read(REG_FAIL + 12'h00C, model.fail_count[3], '1, "cfg_reset_pending: FAIL_COUNT[3] written into rst_cfg_n");
    write_into_reset(REG_DISCARD, 32'h0000_0D0D, 4'hF, 1, "cfg_reset_pending");
    model.discard_count = 32'h0000_0D0D;
    expect_read(REG_DISCARD, model.discard_count, '1, "cfg_reset_pending: DISCARD_COUNT written a cycle before rst_cfg_n");
    expect_read(REG_HOLD_REACT, 32'(HOLD_REACT_MAX), 32'h0000_000F, "cfg_reset_pending: HOLD_REACT after rst_cfg_n");

    up_mode = UP_RANDOM;
    set_traffic(80, 20);
    stream_on = 1'b1;
    cycles(300);
    drain("cfg_reset_pending");
    check_counters("cfg_reset_pending");
  endtask

  // the released axil run and the revision 2 register runs, in one run
  task automatic run_registers_rev2();
    run_axil();
    run_sticky_rw1c();
    run_full_seen();
    run_cfg_reset_pending();
  endtask

  // watchdog
  initial begin
    #(2_000_000.0);
    $display("ERROR watchdog: the run did not end within 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    test_name = "records";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    replay_recording = test_name == "reset_core";
    address = ADDR_W'($urandom);
    #(0.5);
    start();
    case (test_name)
      "records":           run_records();
      "hotspot":           run_hotspot();
      "all_fail":          run_all_fail();
      "workload":          run_workload();
      "hold_mid":          run_hold_mid();
      "region":            run_region();
      "reset_core":        run_reset_core();
      "reset_cfg":         run_reset_cfg();
      "reset_up":          run_reset_up();
      "axil":              run_axil();
      "drop_phase":        run_drop_phase();
      "sticky_rw1c":       run_sticky_rw1c();
      "full_seen":         run_full_seen();
      "cfg_reset_pending": run_cfg_reset_pending();
      "registers_rev2":    run_registers_rev2();
      default:             error({"unknown test ", test_name});
    endcase
    $display("%s: %0d records checked, %0d clk_core cycles", test_name, model.taken_total, cycle);
    report_up_phases();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
