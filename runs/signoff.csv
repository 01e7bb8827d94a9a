name,figure,value
cfm_quad,bench_cycles,16058
cfm_quad,bench_upload_per_cycle,1
cfm_quad,bench_write_per_cycle,16
cfm_quad,cell_area_um2,393086
cfm_quad,core_area_um2,1.31656e+06
cfm_quad,die_area_um2,1.36648e+06
cfm_quad,excepted_endpoints,0
cfm_quad,exceptions,3
cfm_quad,hold_slack_ns,0.071688
cfm_quad,period_ns,7.5
cfm_quad,power_mw,20.0939
cfm_quad,setup_slack_ns,0.110536
cfm_quad,synth_cells,10174
cfm_quad,timed_endpoints,18352
cfm_quad,wire_length_um,1.38617e+06
cfm_top,bench_cycles,16058
cfm_top,bench_upload_per_cycle,1
cfm_top,bench_write_per_cycle,16
cfm_top,cell_area_um2,623435
cfm_top,cell_power_mw,25.5691
cfm_top,core_area_um2,7.28082e+06
cfm_top,die_area_um2,7.40887e+06
cfm_top,excepted_endpoints,74
cfm_top,exceptions,13
cfm_top,hold_slack_ns,0.103353
cfm_top,max_delays_ns,32.5
cfm_top,period_ns,7.5
cfm_top,power_mw,117.187
cfm_top,setup_slack_ns,0.347535
cfm_top,synth_cells,21648
cfm_top,timed_endpoints,21479
cfm_top,wire_length_um,2.79013e+06
