set design cfm_quad
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}

# floorplan
set core_utilisation 0.53
set core_width 954.24
set core_margin_x 10.08
set core_margin_y 11.34
set signal_layers Metal2-TopMetal1
set pin_layer Metal2

# macros
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_halo 10.0
set bank_channel 80.0
set bank_gap 10.0
set north_channel 40.0
set device_height_min 100.0

# pins
set device_pin_gap 10.0
set exp_pin_pitch 1.44
set north_pin_pitch 1.92

# spares, from the plan in flow/cfm_quad_spares.tsv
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
set bank_strap_width 2.0
set bank_strap_pitch 15.0
set bank_strap_offset 5.0

# global placement
set place_density 0.66

# scan
set scan_chains 6
set scan_chain_limit 1000
set scan_band 60.0
set sync_first_stages {*.stage1* *.level1*}

# detailed placement
set setup_margin 0.0

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set tree_cluster_size 8
set tree_cluster_diameter 60.0
set repair_setup_margin 0.3
set hold_margin 0.03
# one slew margin for both levels, 1.0 ns on the cells at slow (constraints chapter, Slew and load margins)
set slew_margin 60
set cap_margin 30
set port_buffer sg13g2_buf_4
set port_buffer_reach 100.0
set macro_hold_margin 0.1
set dont_use_cells {sg13g2_antennanp sg13g2_sighold sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_*lgcp_1}

# bank hold
# The hold delay into the bank pins stands where the legs leave their registers (the channels' head
# registers, both address pointers and the allocator's round-robin pointer), and never behind the
# drain's choice, where the grant cone joins the data.
set bank_leg_registers {u_chan*.head_q u_alloc.write_ptr_q u_drain.read_ptr_q u_alloc.last_q}
set grant_cone_registers {u_drain.*}
set leg_setup_margin 0.1

# global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set global_route_options {}
set route_slack_limit -0.1

# antennas and detailed route
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# timing ECO on the routed layout
# The router reads the setup slack of no register or macro input more than 3 ps over sign-off's at
# either corner, and the reroute after downsizing took 22 ps from the top's worst path (run record R23).
set eco_setup_margin 0.03

# fill, plain cells only since the decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
