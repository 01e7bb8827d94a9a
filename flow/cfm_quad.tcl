set design cfm_quad
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}

# floorplan
set core_utilisation 0.53
set core_width 990.24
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
