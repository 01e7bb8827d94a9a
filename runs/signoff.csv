name,figure,value
cfm_quad,bench_cycles,16058
cfm_quad,bench_upload_per_cycle,1
cfm_quad,bench_write_per_cycle,16
cfm_quad,cell_area_um2,393961
cfm_quad,core_area_um2,1.31656e+06
cfm_quad,die_area_um2,1.36648e+06
cfm_quad,excepted_endpoints,0
cfm_quad,exceptions,3
cfm_quad,hold_slack_ns,0.061813
cfm_quad,period_ns,7.5
cfm_quad,power_mw,19.9482
cfm_quad,setup_slack_ns,0.099093
cfm_quad,synth_cells,10265
cfm_quad,timed_endpoints,18352
cfm_quad,wire_length_um,1.36289e+06
cfm_top,bench_cycles,16058
cfm_top,bench_upload_per_cycle,1
cfm_top,bench_write_per_cycle,16
cfm_top,cell_area_um2,654547
cfm_top,cell_power_mw,25.6458
cfm_top,core_area_um2,7.28082e+06
cfm_top,die_area_um2,7.40887e+06
cfm_top,excepted_endpoints,74
cfm_top,exceptions,13
cfm_top,hold_slack_ns,0.10008
cfm_top,max_delays_ns,32.5
cfm_top,period_ns,7.5
cfm_top,power_mw,116.684
cfm_top,setup_slack_ns,0.216754
cfm_top,synth_cells,21725
cfm_top,timed_endpoints,21479
cfm_top,wire_length_um,2.84315e+06
