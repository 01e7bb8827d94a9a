`timescale 1ns/1ps

module four_state_tb;
  import cfm_pkg::*;

  // one copy of the top for each reset alone, and one for all three together
  localparam int CORE = 0;
  localparam int CFG = 1;
  localparam int UP = 2;
  localparam int ALL = 3;
  localparam int COPIES = 4;

  localparam int ASSERT_AT = 5;
  localparam int SETTLE = 6;
  localparam int HELD = 24;
  localparam int AFTER = 200;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_up = 1'b0;
  logic scan_clk = 1'b0;

  // clk_core from the design list, clk_cfg at twice its period
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "four_state_tb: no +period_ns");
    end
    forever #(period_ns / 2) clk_core = ~clk_core;
  end

  initial begin
    wait (period_ns > 0);
    forever #(period_ns) clk_cfg = ~clk_cfg;
  end

  always #5.0 clk_up = ~clk_up;

  logic [COPIES-1:0] rst_core_n = '1;
  logic [COPIES-1:0] rst_cfg_n = '1;
  logic [COPIES-1:0] rst_up_n = '1;

  logic [NUM_DEV-1:0]     dev_hold [COPIES];
  logic                   up_valid [COPIES];
  logic                   axil_awready [COPIES];
  logic                   axil_wready [COPIES];
  logic                   axil_arready [COPIES];
  logic                   axil_bvalid [COPIES];
  logic                   axil_rvalid [COPIES];
  logic [SCAN_CHAINS-1:0] scan_out [COPIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [UP_W-1:0] up_data;
    logic [1:0]      axil_bresp;
    logic [31:0]     axil_rdata;
    logic [1:0]      axil_rresp;

    cfm_top dut (
      .clk_core     (clk_core),
      .clk_cfg      (clk_cfg),
      .clk_up       (clk_up),
      .scan_clk     (scan_clk),
      .rst_core_n   (rst_core_n[copy]),
      .rst_cfg_n    (rst_cfg_n[copy]),
      .rst_up_n     (rst_up_n[copy]),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      ('0),
      .scan_out     (scan_out[copy]),
      .dev_cap      ('0),
      .dev_hold     (dev_hold[copy]),
      .exp_data     ('0),
      .exp_mask     ('0),
      .exp_addr     ('0),
      .exp_valid    (1'b0),
      .up_data      (up_data),
      .up_valid     (up_valid[copy]),
      .up_ready     (1'b1),
      .axil_awaddr  ('0),
      .axil_awvalid (1'b0),
      .axil_awready (axil_awready[copy]),
      .axil_wdata   ('0),
      .axil_wstrb   ('0),
      .axil_wvalid  (1'b0),
      .axil_wready  (axil_wready[copy]),
      .axil_bresp   (axil_bresp),
      .axil_bvalid  (axil_bvalid[copy]),
      .axil_bready  (1'b1),
      .axil_araddr  ('0),
      .axil_arvalid (1'b0),
      .axil_arready (axil_arready[copy]),
      .axil_rdata   (axil_rdata),
      .axil_rresp   (axil_rresp),
      .axil_rvalid  (axil_rvalid[copy]),
      .axil_rready  (1'b1)
    );
  end

  int errors = 0;
  int checks = 0;

  // In a routed netlist scan_out is the last flop of a chain, which holds
  // data with no reset in func, so only the RTL, which ties it low, is held
  // to a known scan_out.
  bit netlist = $test$plusargs("netlist");
  bit [COPIES-1:0] watching = '0;

  function automatic void expect_known(string copy, string name, logic [63:0] value, int width);
    checks++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        errors++;
        if (errors <= 20) $error("%s: %s[%0d] is %b at %0t", copy, name, bit_index, value[bit_index], $time);
        break;
      end
    end
  endfunction

  // outputs of the domain whose reset acted, sampled on every clk_core edge
  always @(negedge clk_core) begin
    if (watching[CORE]) expect_known("rst_core_n alone", "dev_hold", 64'(dev_hold[CORE]), NUM_DEV);
    if (watching[CFG]) begin
      expect_known("rst_cfg_n alone", "axil_awready", 64'(axil_awready[CFG]), 1);
      expect_known("rst_cfg_n alone", "axil_wready", 64'(axil_wready[CFG]), 1);
      expect_known("rst_cfg_n alone", "axil_arready", 64'(axil_arready[CFG]), 1);
      expect_known("rst_cfg_n alone", "axil_bvalid", 64'(axil_bvalid[CFG]), 1);
      expect_known("rst_cfg_n alone", "axil_rvalid", 64'(axil_rvalid[CFG]), 1);
    end
    if (watching[UP]) expect_known("rst_up_n alone", "up_valid", 64'(up_valid[UP]), 1);
    if (watching[ALL]) begin
      expect_known("all resets", "dev_hold", 64'(dev_hold[ALL]), NUM_DEV);
      expect_known("all resets", "up_valid", 64'(up_valid[ALL]), 1);
      expect_known("all resets", "axil_awready", 64'(axil_awready[ALL]), 1);
      expect_known("all resets", "axil_wready", 64'(axil_wready[ALL]), 1);
      expect_known("all resets", "axil_arready", 64'(axil_arready[ALL]), 1);
      expect_known("all resets", "axil_bvalid", 64'(axil_bvalid[ALL]), 1);
      expect_known("all resets", "axil_rvalid", 64'(axil_rvalid[ALL]), 1);
      if (!netlist) expect_known("all resets", "scan_out", 64'(scan_out[ALL]), SCAN_CHAINS);
    end
  end

  // A reset applied alone leaves the other domains unknown, and its outputs
  // may follow them once it ends, so those copies are judged only while held.
  // The design's own assertions are turned off, because they fire on the
  // unknown state before the first reset.
  initial begin
    $assertoff(0, four_state_tb);
    repeat (ASSERT_AT) @(posedge clk_core);
    rst_core_n[CORE] = 1'b0;
    rst_cfg_n[CFG] = 1'b0;
    rst_up_n[UP] = 1'b0;
    rst_core_n[ALL] = 1'b0;
    rst_cfg_n[ALL] = 1'b0;
    rst_up_n[ALL] = 1'b0;

    repeat (SETTLE) @(posedge clk_cfg);
    watching = '1;
    repeat (HELD) @(posedge clk_core);

    watching[CORE] = 1'b0;
    watching[CFG] = 1'b0;
    watching[UP] = 1'b0;
    @(posedge clk_cfg);
    rst_core_n = '1;
    rst_cfg_n = '1;
    rst_up_n = '1;
    repeat (AFTER) @(posedge clk_core);

    if (errors == 0) $display("FOURSTATE PASS %0d checks", checks);
    else $error("FOURSTATE FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
