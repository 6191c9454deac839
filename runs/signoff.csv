name,figure,value
ipr,bench_mb_cycles,55
ipr,cell_area_um2,17056.7
ipr,core_area_um2,34692
ipr,die_area_um2,36391
ipr,excepted_endpoints,160
ipr,exceptions,17
ipr,hold_slack_ns,-0.022938
ipr,max_delays_ns,1.1574
ipr,period_ns,1.1574
ipr,power_mw,93.1118
ipr,setup_slack_ns,-0.089139
ipr,synth_cells,101702
ipr,timed_endpoints,69246
ipr,wire_length_um,1.02266e+06
