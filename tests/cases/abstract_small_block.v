module small_block (clk,
    q,
    d_in);
 input clk;
 output q;
 input [1:0] d_in;

 wire _0_;

 sg13g2_dfrbpq_1 q_reg (.CLK(clk),
    .D(_0_),
    .RESET_B(d_in[1]),
    .Q(q));
 sg13g2_buf_1 input1 (.A(d_in[0]),
    .X(_0_));
endmodule
