module cfm_clock_root
  import cfm_pkg::*;
(
  input  logic                clk_core_pin,
  input  logic                clk_cfg_pin,
  input  logic                clk_up_pin,
  input  logic                scan_clk,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                rst_core_n,
  input  logic [NUM_DEV-1:0]  dev_enable,
  input  logic [NUM_QUAD-1:0] quad_busy,
  input  logic [NUM_QUAD-1:0] drain_busy,
  output logic                clk_core,
  output logic [NUM_QUAD-1:0] clk_quad,
  output logic                clk_cfg,
  output logic                clk_up
);

  localparam int LINGER_W = $clog2(GATE_LINGER + 1);
  localparam int SETTLE_W = $clog2(RESET_SETTLE + 1);

  logic [SETTLE_W-1:0] settle_count;
  logic                settling;

  // test clock muxes
  cfm_clk_mux u_mux_core (
    .clk_func  (clk_core_pin),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  cfm_clk_mux u_mux_cfg (
    .clk_func  (clk_cfg_pin),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_cfg)
  );

  cfm_clk_mux u_mux_up (
    .clk_func  (clk_up_pin),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_up)
  );

  // reset settle window
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_count <= SETTLE_W'(RESET_SETTLE);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign settling = settle_count != '0;

  // region gates
  for (genvar q = 0; q < NUM_QUAD; q++) begin : g_region
    logic                devices_on;
    logic [LINGER_W-1:0] linger_count;
    logic                gate_enable;

    assign devices_on = |dev_enable[q*QUAD_DEV +: QUAD_DEV];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        linger_count <= '0;
      end else if (devices_on) begin
        linger_count <= LINGER_W'(GATE_LINGER);
      end else if (linger_count != '0) begin
        linger_count <= linger_count - 1'b1;
      end
    end

    // clocked from the balanced tree, not from the gate's tap, because the tap
    // sees the clock about 2 ns early
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        gate_enable <= 1'b1;
      end else begin
        gate_enable <= devices_on | (linger_count != '0) | quad_busy[q] | drain_busy[q] | settling;
      end
    end

    cfm_clk_gate u_gate (
      .clk_in      (clk_core),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .clk_out     (clk_quad[q])
    );
  end

endmodule
