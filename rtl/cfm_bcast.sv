module cfm_bcast
  import cfm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [CAP_W-1:0]             exp_data,
  input  logic [CAP_W-1:0]             exp_mask,
  input  logic [ADDR_W-1:0]            exp_addr,
  input  logic                         exp_valid,
  output logic [NUM_QUAD*CAP_W-1:0]    quad_exp_data,
  output logic [NUM_QUAD*CAP_W-1:0]    quad_exp_mask,
  output logic [NUM_QUAD*ADDR_W-1:0]   quad_exp_addr,
  output logic [NUM_QUAD-1:0]          quad_exp_valid
);

  logic [CAP_W-1:0]  data_c1;
  logic [CAP_W-1:0]  mask_c1;
  logic [ADDR_W-1:0] addr_c1;
  logic              valid_c1;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_c1  <= '0;
      mask_c1  <= '0;
      addr_c1  <= '0;
      valid_c1 <= 1'b0;
    end else begin
      data_c1  <= exp_data;
      mask_c1  <= exp_mask;
      addr_c1  <= exp_addr;
      valid_c1 <= exp_valid;
    end
  end

  // fan-out
  assign quad_exp_data  = {NUM_QUAD{data_c1}};
  assign quad_exp_mask  = {NUM_QUAD{mask_c1}};
  assign quad_exp_addr  = {NUM_QUAD{addr_c1}};
  assign quad_exp_valid = {NUM_QUAD{valid_c1}};

endmodule
