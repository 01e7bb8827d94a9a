set design cfm_top
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set partition cfm_quad

# floorplan
set core_margin_x 10.08
set core_margin_y 11.34
set south_band 100.0
set north_band 260.0
set partition_channel 25.0
set upload_strip 40.0
set signal_layers Metal2-TopMetal1
set pin_layer Metal2

# macros
set macro_halo 5.0
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set fifo_gap 20.0

# pins
set exp_pin_span 150.0
set device_pin_pitch 0.96
set upload_pin_pitch 0.96
set north_pin_pitch 4.8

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
