name,figure,value
me_core,bench_block_cycles,240
me_core,bench_latency_cycles,700
me_core,bench_latency_spread_cycles,0
me_core,cell_area_um2,1.53648e+06
me_core,core_area_um2,5.83028e+06
me_core,die_area_um2,5.85667e+06
me_core,excepted_endpoints,0
me_core,exceptions,4
me_core,hold_slack_ns,0.081667
me_core,period_ns,8.333
me_core,power_mw,119.222
me_core,setup_slack_ns,0.05559
me_core,synth_cells,70772
me_core,timed_endpoints,66570
me_core,wire_length_um,6.72376e+06
unadilla_me,bench_block_cycles,240
unadilla_me,bench_latency_cycles,700
unadilla_me,bench_latency_spread_cycles,0
unadilla_me,cell_area_um2,76286.4
unadilla_me,core_area_um2,6.27578e+06
unadilla_me,die_area_um2,6.36364e+06
unadilla_me,excepted_endpoints,1604
unadilla_me,exceptions,18
unadilla_me,hold_slack_ns,0.042909
unadilla_me,max_delays_ns,68.333
unadilla_me,period_ns,8.333
unadilla_me,power_mw,125.564
unadilla_me,setup_slack_ns,0.545137
unadilla_me,synth_cells,2195
unadilla_me,timed_endpoints,4312
unadilla_me,wire_length_um,325035
