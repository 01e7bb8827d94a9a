name,figure,value
cfm_quad,bench_cycles,14604
cfm_quad,bench_upload_per_cycle,1
cfm_quad,bench_write_per_cycle,16
cfm_quad,cell_area_um2,419645
cfm_quad,core_area_um2,1.36249e+06
cfm_quad,die_area_um2,1.41315e+06
cfm_quad,excepted_endpoints,0
cfm_quad,exceptions,3
cfm_quad,hold_slack_ns,0.041517
cfm_quad,period_ns,8.333
cfm_quad,power_mw,33.6415
cfm_quad,setup_slack_ns,0.756826
cfm_quad,synth_cells,17260
cfm_quad,timed_endpoints,20684
cfm_quad,wire_length_um,1.58735e+06
