name,figure,value
dcu,bench_pair_rate,1
dcu,bench_pixel_latency,5
dcu,cell_area_um2,514212
dcu,core_area_um2,4.86344e+06
dcu,die_area_um2,4.95987e+06
dcu,excepted_endpoints,2024
dcu,exceptions,10
dcu,hold_slack_ns,0.026605
dcu,max_delays_ns,11.3
dcu,period_ns,11.337
dcu,power_mw,86.7518
dcu,setup_slack_ns,-0.606609
dcu,synth_cells,38373
dcu,timed_endpoints,43653
dcu,wire_length_um,3.18423e+06
