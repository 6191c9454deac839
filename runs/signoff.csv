name,figure,value
ipr,bench_mb_cycles,55
ipr,cell_area_um2,17169.1
ipr,core_area_um2,34692
ipr,die_area_um2,36391
ipr,excepted_endpoints,162
ipr,exceptions,19
ipr,hold_slack_ns,-0.138979
ipr,max_delays_ns,1.1574
ipr,period_ns,1.1574
ipr,power_mw,93.4526
ipr,setup_slack_ns,-0.066417
ipr,synth_cells,102214
ipr,timed_endpoints,69288
ipr,wire_length_um,1.02859e+06
