name,figure,value
vcap,bench_cycles,38892
vcap,bench_lost_pixels,0
vcap,bench_pixels_per_kcycle,1000
vcap,cell_area_um2,11698.8
vcap,core_area_um2,48163.3
vcap,die_area_um2,50572.5
vcap,excepted_endpoints,31720
vcap,exceptions,26
vcap,hold_slack_ns,0.003343
vcap,max_delays_ns,15.2087
vcap,period_ns,0.84175
vcap,power_mw,140.26
vcap,setup_slack_ns,0.018526
vcap,synth_cells,73410
vcap,timed_endpoints,65692
vcap,wire_length_um,525273
