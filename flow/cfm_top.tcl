set design cfm_top
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set partition cfm_quad

# floorplan
set core_margin_x 10.08
set core_margin_y 11.34
set core_height 1814.40
set south_band 88.0
set north_band_min 260.0
set partition_channel 25.0
set upload_strip 40.0
set signal_layers Metal2-TopMetal1
set pin_layer Metal2

# macros
set macro_halo 5.0
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set fifo_gap 20.0
set pin_register_macros {RM_IHPSG13_2P_512x32_c2_bm_bist}

# pins
set exp_pin_span 150.0
set device_pin_pitch 0.96
set upload_pin_pitch 0.96
set north_pin_pitch 4.8

# spares, from the plan in flow/cfm_top_spares.tsv
set spare_pattern spare_*
set spare_cluster_rows 3
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_clock_port clk_core
set spare_clock_pin CLK

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set grid_width 4.0
set grid_pitch 75.6
set grid_offset 20.0
set fifo_strap_width 2.0
set fifo_strap_pitch 15.0
set fifo_strap_offset 5.0

# global placement
set place_density 0.60

# scan
set scan_chains 6
set scan_chain_limit 1000
set scan_band 60.0
set sync_first_stages {*.stage1* *.level1*}

# detailed placement
set setup_margin 0.0

# clock trunk
set partition_clock_pin clk_core
set trunk_buffer sg13g2_buf_16
set branch_buffer sg13g2_buf_16
set own_root_buffer sg13g2_buf_8
set trunk_mouth_offset 10.0
set gate_offset 8.0

# clock tree, repaired in func and shift
set shift_sdc constraints/cfm_top/shift.sdc
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set tree_cluster_size 8
set tree_cluster_diameter 60.0
set repair_setup_margin 0.35
set hold_margin 0.05
# one slew margin for both levels, 1.0 ns on the cells at slow (constraints chapter, Slew and load margins)
set slew_margin 60
set cap_margin 30
set port_buffer sg13g2_buf_4
set port_buffer_reach 100.0
set macro_hold_margin 0.1
set dont_use_cells {sg13g2_antennanp sg13g2_sighold sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_*lgcp_1}

# balance of the top's trees
set long_delay_cell sg13g2_dlygate4sd3_1
# a long delay cell only where the gap is larger than its own delay, about 0.7 ns at slow, so that
# padding stops within a short cell of its target
set long_delay 0.75
set short_delay_cell sg13g2_buf_2
set balance_tolerance 0.05
set balance_limit 12
# Routing took 0.13 ns off the top's own registers and 0.12 ns off the partitions' from their estimates
# at slow (R33), so the own registers are padded to just under the partitions'. With 0.2 ns the
# spread of register middles over both levels reached 0.659 ns.
set own_tree_allowance 0.05
# The routed trunk reached the partition pins 0.06 to 0.12 ns under its padding on estimated wires
# (R33, and 0.105 ns in R35, where 0.05 left the pins 0.103 ns under the latency), so it is padded
# this much over the latency that the partition assumes.
set trunk_routing_allowance 0.10

# global route, lighter than in the partition because the bands are narrow
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# The gcells on the partitions' edges count every pin as overflow, and the strip's mouth stays a little
# over, so the global route is accepted with congestion and the detailed router is left to clear it.
set global_route_options {-allow_congestion}

# The gate lies far lower than in the partition. The scan outputs miss by 0.3 to 0.5 ns because the
# partition's own 4 ns budget on scan_out leaves nothing for the top's wire, and the long band-to-band
# nets read about 0.4 ns worse on global routes than once extracted.
set route_slack_limit -1.0

# antennas and detailed route
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# timing ECO on the routed layout
# The router reads the setup slack of no register or macro input more than 3 ps over sign-off's at
# either corner, and the reroute after downsizing took 22 ps from the top's worst path (run record R23).
set eco_setup_margin 0.03

# fill, plain cells only since the decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# trunk report
set partition_pin_spread 0.2
