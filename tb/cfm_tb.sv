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

  localparam int UP_LOW    = 0;
  localparam int UP_HIGH   = 1;
  localparam int UP_RANDOM = 2;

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
  event        core_drive;
  event        core_sample;
  event        cfg_drive;
  event        cfg_sample;
  event        up_drive;
  event        up_sample;
  event        tick;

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

  task automatic error(string text);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0t ns, clk_core cycle %0d: %s", $time, cycle, text);
  endtask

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

  // clk_up at 10 ns, offset so that its edges drift against clk_core
  initial begin
    #(3.7);
    forever begin
      clk_up = 1'b1;
      #(2.5);
      -> up_drive;
      #(2.5);
      clk_up = 1'b0;
      #(4.0);
      up_cycle++;
      -> up_sample;
      #(1.0);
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
      stopped = !disobey[d] && sequencer_history[model.react][d];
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

  always @(core_sample) begin
    bit [NUM_DEV-1:0] flags;
    flags = dev_hold;
    if (checking && $isunknown(dev_hold))
      error($sformatf("dev_hold is unknown: %b", dev_hold));
    if (!rst_core_n && flags != '1)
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
    -> tick;
  end

  // upload receiver
  always @(up_drive) begin
    case (up_mode)
      UP_LOW:  up_ready = 1'b0;
      UP_HIGH: up_ready = 1'b1;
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
  endtask

  task automatic axi_read(input bit [11:0] addr, input bit now, output bit [31:0] data, output longint accepted);
    bit ar_done = 1'b0;
    int step    = 0;
    data     = '0;
    accepted = -1;
    if (!now)
      @(cfg_drive);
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
    expect_read(REG_DROP_STICKY, 32'h0, 32'h0000_FFFF, {what, ": DROP_STICKY"});
    read(REG_UPLOAD, value);
    if (value < model.upload_count || value > model.upload_count + model.upload_slack)
      error($sformatf("%s: UPLOAD_COUNT is %0d, expected %0d to %0d", what, value,
                      model.upload_count, model.upload_count + model.upload_slack));
    read(REG_DISCARD, value);
    if (value != model.discard_count)
      error($sformatf("%s: DISCARD_COUNT is %0d, expected %0d", what, value, model.discard_count));
    up_mode = mode;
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
    expect_read(REG_STATUS, 32'h0, 32'h0000_003F, {what, ": STATUS after the drain"});
  endtask

  // runs

  task automatic run_records();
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
    real rate;
    up_mode = UP_HIGH;
    set_traffic(100, 0);
    fail_pct[6] = 100;
    stream_on = 1'b1;
    cycles(300);
    measure_upload(8100, 32, rate);
    $display("hotspot: device 6 held from cycle %0d, upload %0.3f records per clk_up cycle over %0d cycles",
             rise_cycle[6], rate, measure_cycles);
    if (!hold_ever[6])
      error("hotspot: device 6 was never held, so its ring did not reach the hold level");
    if (hold_ever & ~(16'h1 << 6))
      error($sformatf("hotspot: other devices were held: %h", hold_ever));
    if (rate < 0.95)
      error($sformatf("hotspot: upload gave %0.3f records per clk_up cycle while records were queued", rate));
    drain("hotspot");
    check_counters("hotspot");
  endtask

  task automatic run_all_fail();
    longint word_cycle;
    longint delay;
    bit     raised;

    // idle after reset
    cycles(100);
    if (hold_ever != '0)
      error($sformatf("all_fail: dev_hold %h rose at idle after the reset", hold_ever));

    // an isolated failing word
    fail_once[3] = 1'b1;
    cycles(20);
    if (hold_ever != '0)
      error("all_fail: an isolated failing word raised its hold flag");

    // fill device 3 behind a stopped upload, then feed single words until its hold rises
    up_mode = UP_LOW;
    set_traffic(100, 0);
    fail_pct[3] = 100;
    stream_on = 1'b1;
    cycles(1000);
    if (hold_ever != '0)
      error($sformatf("all_fail: hold %h rose before the FIFO and the ring of device 3 could be full", hold_ever));
    fail_pct[3] = 0;
    cycles(12);
    raised = 1'b0;
    repeat (200) begin
      fail_once[3] = 1'b1;
      @(tick);
      word_cycle = once_cycle[3];
      repeat (12) begin
        @(tick);
        if (hold_now[3] && !raised) begin
          raised = 1'b1;
          delay  = rise_cycle[3] - word_cycle;
        end
      end
      if (raised)
        break;
    end
    if (!raised)
      error("all_fail: device 3 was never held behind a stopped upload");
    else if (delay > 9 || delay < 1)
      error($sformatf("all_fail: hold of device 3 rose %0d cycles after the failing word at the pins", delay));
    else
      $display("all_fail: hold of device 3 rose %0d cycles after the word that filled its reserve", delay);

    // all sixteen failing every cycle, upload running, then stopped
    set_traffic(100, 100);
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
      read(REG_STATUS, status);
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

    // one failing word after a long idle
    cycles(300);
    hold_ever = '0;
    fail_once[9] = 1'b1;
    cycles(30);
    if (hold_ever != '0)
      error("region: a single failing word after idle raised its hold flag");
    drain("region single word");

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

  task automatic run_reset_core();
    bit [31:0]   value;
    int unsigned fail_before;
    int unsigned fail_earlier;
    longint      accepted;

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
  endtask

  task automatic run_reset_cfg();
    bit [31:0] value;
    longint    accepted;
    longint    responded;
    bit        ready_seen;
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
  endtask

  task automatic run_reset_up();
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

    // identification, address bits 1..0 ignored
    expect_read(REG_ID, ID_VALUE, '1, "axil: ID");
    expect_read(12'h003, ID_VALUE, '1, "axil: ID at 0x003");
    expect_read(REG_STATUS, 32'h0, 32'h0000_003F, "axil: STATUS at idle");

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 32'h0, '1, "axil: unmapped address");
    end
    write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE, '1, "axil: ID after a write");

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
    expect_read(REG_DROP_STICKY, 32'h0, 32'h0000_FFFF, "axil: DROP_STICKY after writing ones");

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

    // traffic after all the writes
    up_mode = UP_RANDOM;
    set_traffic(70, 20);
    stream_on = 1'b1;
    cycles(300);
    drain("axil");
    check_counters("axil");
  endtask

  task automatic run_drop_phase();
    int devices [2] = '{1, 14};
    up_mode = UP_LOW;
    set_traffic(100, 0);
    stream_on = 1'b1;
    foreach (devices[i]) begin
      @(tick);
      fail_pct[devices[i]] = 100;
      disobey[devices[i]]  = 1'b1;
    end
    while (!(hold_now[1] && hold_now[14]) && cycle < 4000)
      @(tick);
    if (!(hold_now[1] && hold_now[14]))
      error($sformatf("drop_phase: devices 1 and 14 were not both held, hold %h", hold_now));
    $display("drop_phase: hold rose on device 1 in cycle %0d (%s), device 14 in cycle %0d (%s)",
             rise_cycle[1], rise_cycle[1] % 2 ? "odd" : "even", rise_cycle[14], rise_cycle[14] % 2 ? "odd" : "even");
    cycles(300);
    stream_on = 1'b0;
    cycles(12);
    check_counters("drop_phase held");
    disobey = '0;
    drain("drop_phase");
    check_counters("drop_phase");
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
    address = ADDR_W'($urandom);
    #(0.5);
    start();
    case (test_name)
      "records":    run_records();
      "hotspot":    run_hotspot();
      "all_fail":   run_all_fail();
      "workload":   run_workload();
      "hold_mid":   run_hold_mid();
      "region":     run_region();
      "reset_core": run_reset_core();
      "reset_cfg":  run_reset_cfg();
      "reset_up":   run_reset_up();
      "axil":       run_axil();
      "drop_phase": run_drop_phase();
      default:      error({"unknown test ", test_name});
    endcase
    $display("%s: %0d records checked, %0d clk_core cycles", test_name, model.taken_total, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
