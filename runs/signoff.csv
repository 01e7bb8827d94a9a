name,figure,value
cfm_quad,bench_cycles,14604
cfm_quad,bench_upload_per_cycle,1
cfm_quad,bench_write_per_cycle,16
cfm_quad,cell_area_um2,431395
cfm_quad,core_area_um2,1.37428e+06
cfm_quad,die_area_um2,1.42541e+06
cfm_quad,excepted_endpoints,0
cfm_quad,exceptions,3
cfm_quad,hold_slack_ns,0.032712
cfm_quad,period_ns,8.333
cfm_quad,power_mw,33.903
cfm_quad,setup_slack_ns,0.242966
cfm_quad,synth_cells,17386
cfm_quad,timed_endpoints,20684
cfm_quad,wire_length_um,1.55357e+06
cfm_top,bench_cycles,14604
cfm_top,bench_upload_per_cycle,1
cfm_top,bench_write_per_cycle,16
cfm_top,cell_area_um2,576836
cfm_top,core_area_um2,7.28082e+06
cfm_top,die_area_um2,7.40887e+06
cfm_top,excepted_endpoints,74
cfm_top,exceptions,13
cfm_top,hold_slack_ns,0.042494
cfm_top,max_delays_ns,34.999
cfm_top,period_ns,8.333
cfm_top,power_mw,180.175
cfm_top,setup_slack_ns,0.333293
cfm_top,synth_cells,19115
cfm_top,timed_endpoints,21335
cfm_top,wire_length_um,3.0337e+06
