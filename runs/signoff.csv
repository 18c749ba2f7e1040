name,figure,value
vcap,bench_cycles,40578
vcap,bench_lost_pixels,0
vcap,bench_pixels_per_kcycle,1000
vcap,cell_area_um2,12402.3
vcap,core_area_um2,48163.3
vcap,die_area_um2,50572.5
vcap,excepted_endpoints,31718
vcap,exceptions,26
vcap,hold_slack_ns,-0.004046
vcap,max_delays_ns,15.2087
vcap,period_ns,0.84175
vcap,power_mw,140.196
vcap,setup_slack_ns,0.003796
vcap,synth_cells,73153
vcap,timed_endpoints,65688
vcap,wire_length_um,529225
