module reset_case (clk_cfg, clk_core, rst_cfg_n, d_in, q_out);
  input clk_cfg;
  input clk_core;
  input rst_cfg_n;
  input d_in;
  output q_out;
  wire high, reset_n, flag, word, both, seen;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_buf_1 u_reset (.X(reset_n), .A(rst_cfg_n));
  sg13g2_dfrbpq_1 u_flag (.Q(flag), .CLK(clk_cfg), .D(d_in), .RESET_B(reset_n));
  sg13g2_dfrbpq_1 u_word (.Q(word), .CLK(clk_cfg), .D(d_in), .RESET_B(high));
  sg13g2_and2_1 u_both (.X(both), .A(flag), .B(word));
  sg13g2_dfrbpq_1 u_seen (.Q(seen), .CLK(clk_core), .D(both), .RESET_B(high));
  sg13g2_dfrbpq_1 u_echo (.Q(q_out), .CLK(clk_cfg), .D(seen), .RESET_B(high));
endmodule
