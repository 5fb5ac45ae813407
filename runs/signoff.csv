name,figure,value
dcu,bench_pair_rate,1
dcu,bench_pixel_latency,5
dcu,cell_area_um2,511863
dcu,core_area_um2,4.88911e+06
dcu,die_area_um2,4.98586e+06
dcu,excepted_endpoints,2020
dcu,exceptions,10
dcu,hold_slack_ns,0.013446
dcu,max_delays_ns,11.3
dcu,period_ns,11.337
dcu,power_mw,86.7907
dcu,setup_slack_ns,0.947771
dcu,synth_cells,38243
dcu,timed_endpoints,46263
dcu,wire_length_um,3.14123e+06
