name,figure,value
aegirine_eq,bench_burst_cycles,441
aegirine_eq,cell_area_um2,1.1825e+06
aegirine_eq,core_area_um2,3.986e+06
aegirine_eq,die_area_um2,4.07484e+06
aegirine_eq,excepted_endpoints,1160
aegirine_eq,exceptions,10
aegirine_eq,hold_slack_ns,0.019133
aegirine_eq,max_delays_ns,48.547
aegirine_eq,period_ns,8.547
aegirine_eq,power_mw,104.052
aegirine_eq,setup_slack_ns,-1.26866
aegirine_eq,synth_cells,128456
aegirine_eq,timed_endpoints,22826
aegirine_eq,wire_length_um,4.30355e+06
aegirine_eq_eco,bench_burst_cycles,441
aegirine_eq_eco,cell_area_um2,1.18787e+06
aegirine_eq_eco,core_area_um2,3.986e+06
aegirine_eq_eco,die_area_um2,4.07484e+06
aegirine_eq_eco,excepted_endpoints,1172
aegirine_eq_eco,exceptions,10
aegirine_eq_eco,hold_slack_ns,0.021922
aegirine_eq_eco,max_delays_ns,48.547
aegirine_eq_eco,period_ns,8.547
aegirine_eq_eco,power_mw,104.469
aegirine_eq_eco,setup_slack_ns,-1.28925
aegirine_eq_eco,synth_cells,130542
aegirine_eq_eco,timed_endpoints,22842
aegirine_eq_eco,wire_length_um,4.35475e+06
