name,figure,value
ipr,bench_mb_cycles,55
ipr,cell_area_um2,16080.5
ipr,core_area_um2,34692
ipr,die_area_um2,36391
ipr,excepted_endpoints,160
ipr,exceptions,17
ipr,hold_slack_ns,-0.072064
ipr,max_delays_ns,1.1574
ipr,period_ns,1.1574
ipr,power_mw,91.9541
ipr,setup_slack_ns,-0.186755
ipr,synth_cells,102129
ipr,timed_endpoints,68946
ipr,wire_length_um,1.02552e+06
