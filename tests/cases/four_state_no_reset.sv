module cfm_top
  import cfm_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_cfg,
  input  logic                   clk_up,
  input  logic                   scan_clk,
  input  logic                   rst_core_n,
  input  logic                   rst_cfg_n,
  input  logic                   rst_up_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [NUM_DEV*CAP_W-1:0] dev_cap,
  output logic [NUM_DEV-1:0]     dev_hold,
  input  logic [CAP_W-1:0]       exp_data,
  input  logic [CAP_W-1:0]       exp_mask,
  input  logic [ADDR_W-1:0]      exp_addr,
  input  logic                   exp_valid,
  output logic [UP_W-1:0]        up_data,
  output logic                   up_valid,
  input  logic                   up_ready,
  input  logic [REG_AW-1:0]      axil_awaddr,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [REG_AW-1:0]      axil_araddr,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready
);

  // up_valid has no reset, so it stays unknown after every reset
  logic valid_q;

  always_ff @(posedge clk_up) begin
    valid_q <= valid_q & up_ready;
  end

  assign up_valid     = valid_q;
  assign up_data      = '0;
  assign scan_out     = '0;
  assign dev_hold     = {NUM_DEV{!rst_core_n}};
  assign axil_awready = rst_cfg_n;
  assign axil_wready  = rst_cfg_n;
  assign axil_arready = rst_cfg_n;
  assign axil_bvalid  = 1'b0;
  assign axil_bresp   = 2'b00;
  assign axil_rvalid  = 1'b0;
  assign axil_rdata   = '0;
  assign axil_rresp   = 2'b00;

endmodule
