name,figure,value
ipr,bench_mb_cycles,55
ipr,cell_area_um2,17182.5
ipr,core_area_um2,34692
ipr,die_area_um2,36391
ipr,excepted_endpoints,160
ipr,exceptions,17
ipr,hold_slack_ns,-0.084171
ipr,max_delays_ns,1.1574
ipr,period_ns,1.1574
ipr,power_mw,93.3876
ipr,setup_slack_ns,-0.030274
ipr,synth_cells,101702
ipr,timed_endpoints,69272
ipr,wire_length_um,1.03793e+06
