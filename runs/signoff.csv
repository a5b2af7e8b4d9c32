name,figure,value
me_core,bench_block_cycles,240
me_core,bench_latency_cycles,700
me_core,bench_latency_spread_cycles,0
me_core,bench_steady_begin_ns,8329
me_core,bench_steady_end_ns,351148
me_core,cell_area_um2,1.59391e+06
me_core,core_area_um2,5.83028e+06
me_core,die_area_um2,5.85667e+06
me_core,excepted_endpoints,0
me_core,exceptions,4
me_core,hold_slack_ns,0.085057
me_core,period_ns,8.333
me_core,power_mw,133.347
me_core,setup_slack_ns,0.058226
me_core,synth_cells,72040
me_core,timed_endpoints,69430
me_core,wire_length_um,6.81402e+06
unadilla_me,bench_block_cycles,240
unadilla_me,bench_latency_cycles,700
unadilla_me,bench_latency_spread_cycles,0
unadilla_me,bench_steady_begin_ns,8329
unadilla_me,bench_steady_end_ns,351148
unadilla_me,cell_area_um2,82012.7
unadilla_me,core_area_um2,6.27578e+06
unadilla_me,die_area_um2,6.36364e+06
unadilla_me,excepted_endpoints,1474
unadilla_me,exceptions,18
unadilla_me,hold_slack_ns,0.080029
unadilla_me,max_delays_ns,68.333
unadilla_me,period_ns,8.333
unadilla_me,power_mw,140.371
unadilla_me,setup_slack_ns,1.08624
unadilla_me,synth_cells,2396
unadilla_me,timed_endpoints,4304
unadilla_me,wire_length_um,329961
