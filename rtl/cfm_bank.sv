module cfm_bank
  import cfm_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               scan_en,
  input  logic               gate_enable,
  input  logic               write,
  input  logic [BANK_AW-1:0] write_addr,
  input  logic [BANK_DW-1:0] write_data,
  input  logic               read,
  input  logic [BANK_AW-1:0] read_addr,
  output logic [BANK_DW-1:0] read_data
);

  logic               clk_bank;
  logic [BANK_AW-1:0] addr;
  logic [BANK_DW-1:0] sram_rdata;
  logic [BANK_DW-1:0] read_data_q;

  cfm_clk_gate u_gate (
    .clk_in      (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (clk_bank)
  );

  assign addr = write ? write_addr : read_addr;

  cfm_sram_1p u_sram (
    .clk    (clk_bank),
    .enable (write | read),
    .write  (write),
    .addr   (addr),
    .wdata  (write_data),
    .rdata  (sram_rdata)
  );

  // the read register takes the macro pins directly because the macro's
  // clock-to-output leaves under 2 ns of the cycle.
  always_ff @(posedge clk_bank or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= sram_rdata;
    end
  end

  assign read_data = read_data_q;

  // gate coverage
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(write | read) || gate_enable);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !$past(read) || gate_enable);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(write & read));

endmodule
