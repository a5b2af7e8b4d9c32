name,figure,value
unadilla_me,bench_block_cycles,240
unadilla_me,bench_latency_cycles,700
unadilla_me,bench_latency_spread_cycles,0
unadilla_me,cell_area_um2,80354.3
unadilla_me,core_area_um2,5.93222e+06
unadilla_me,die_area_um2,6.01764e+06
unadilla_me,excepted_endpoints,1600
unadilla_me,exceptions,18
unadilla_me,hold_slack_ns,-0.360626
unadilla_me,max_delays_ns,68.333
unadilla_me,period_ns,8.333
unadilla_me,power_mw,7.36569
unadilla_me,setup_slack_ns,0.590815
unadilla_me,synth_cells,2223
unadilla_me,timed_endpoints,4310
unadilla_me,wire_length_um,281352
