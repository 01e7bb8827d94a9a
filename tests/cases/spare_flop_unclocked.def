# The flop of west00 is still clocked from its tie, as spares were before the flops were clocked at
# build, and the clock pin of the flop of east00 is on no net.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 12 ;
    - reg_a sg13g2_dfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - reg_b sg13g2_sdfrbpq_1 + PLACED ( 70080 30240 ) FS ;
    - u_gate sg13g2_nand2_1 + PLACED ( 30240 11340 ) N ;
    - u_out sg13g2_buf_1 + PLACED ( 80160 41580 ) N ;
    - spare_west00_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 20160 22680 ) N ;
    - spare_west00_nand2_0 sg13g2_nand2_1 + FIXED ( 36960 22680 ) N ;
    - spare_west00_tielo_0 sg13g2_tielo + FIXED ( 38880 22680 ) N ;
    - spare_west00_tiehi_0 sg13g2_tiehi + FIXED ( 40800 22680 ) N ;
    - spare_east00_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 52800 22680 ) N ;
    - spare_east00_nand2_0 sg13g2_nand2_1 + FIXED ( 70080 22680 ) N ;
    - spare_east00_tielo_0 sg13g2_tielo + FIXED ( 72000 22680 ) N ;
    - spare_east00_tiehi_0 sg13g2_tiehi + FIXED ( 73920 22680 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET q_b + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( reg_a RESET_B ) ( reg_b RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( reg_b SCE ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( u_gate A ) ( u_gate B ) + USE SIGNAL ;
    - n1 ( u_gate Y ) ( reg_a D ) + USE SIGNAL ;
    - q_a ( reg_a Q ) ( reg_b D ) ( reg_b SCD ) ( u_out A ) + USE SIGNAL ;
    - q_b ( reg_b Q ) ( PIN scan_out ) + USE SIGNAL ;
    - q_out ( u_out X ) ( PIN q_out ) + USE SIGNAL ;
    - spare_west00_low_0 ( spare_west00_tielo_0 L_LO ) ( spare_west00_flop_0 CLK ) ( spare_west00_flop_0 D )
      ( spare_west00_flop_0 SCD ) ( spare_west00_flop_0 SCE ) ( spare_west00_nand2_0 A ) ( spare_west00_nand2_0 B ) + USE SIGNAL ;
    - spare_west00_high_0 ( spare_west00_tiehi_0 L_HI ) ( spare_west00_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_east00_low_0 ( spare_east00_tielo_0 L_LO ) ( spare_east00_flop_0 D )
      ( spare_east00_flop_0 SCD ) ( spare_east00_flop_0 SCE ) ( spare_east00_nand2_0 A ) ( spare_east00_nand2_0 B ) + USE SIGNAL ;
    - spare_east00_high_0 ( spare_east00_tiehi_0 L_HI ) ( spare_east00_flop_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
