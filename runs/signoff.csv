name,figure,value
cfm_quad,bench_cycles,14604
cfm_quad,bench_upload_per_cycle,1
cfm_quad,bench_write_per_cycle,16
cfm_quad,cell_area_um2,393493
cfm_quad,core_area_um2,1.31296e+06
cfm_quad,die_area_um2,1.3628e+06
cfm_quad,excepted_endpoints,0
cfm_quad,exceptions,3
cfm_quad,hold_slack_ns,0.06622
cfm_quad,period_ns,8.333
cfm_quad,power_mw,18.4434
cfm_quad,setup_slack_ns,0.080775
cfm_quad,synth_cells,10080
cfm_quad,timed_endpoints,18292
cfm_quad,wire_length_um,1.41411e+06
cfm_top,bench_cycles,14604
cfm_top,bench_upload_per_cycle,1
cfm_top,bench_write_per_cycle,16
cfm_top,cell_area_um2,610841
cfm_top,cell_power_mw,23.2151
cfm_top,core_area_um2,7.28082e+06
cfm_top,die_area_um2,7.40887e+06
cfm_top,excepted_endpoints,74
cfm_top,exceptions,13
cfm_top,hold_slack_ns,0.10225
cfm_top,max_delays_ns,34.999
cfm_top,period_ns,8.333
cfm_top,power_mw,108.551
cfm_top,setup_slack_ns,0.761174
cfm_top,synth_cells,21359
cfm_top,timed_endpoints,21439
cfm_top,wire_length_um,2.7245e+06
