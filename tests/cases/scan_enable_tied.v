module scan_case (clk_core, rst_core_n, scan_en, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire a0, a1, b0, b1;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_sdfrbpq_1 u_a0 (.Q(a0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_a1 (.Q(a1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(a0), .SCE(scan_en));
  sg13g2_buf_1 u_out_a (.X(scan_out[0]), .A(a1));
  sg13g2_sdfrbpq_1 u_b0 (.Q(b0), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 u_b1 (.Q(b1), .CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(b0), .SCE(low));
  sg13g2_inv_1 u_out_b (.Y(scan_out[1]), .A(b1));
endmodule
