name,figure,value
aegirine_eq,bench_burst_cycles,441
aegirine_eq,cell_area_um2,1.20537e+06
aegirine_eq,core_area_um2,3.986e+06
aegirine_eq,die_area_um2,4.07484e+06
aegirine_eq,excepted_endpoints,1164
aegirine_eq,exceptions,10
aegirine_eq,hold_slack_ns,0.038703
aegirine_eq,max_delays_ns,48.547
aegirine_eq,period_ns,8.547
aegirine_eq,power_mw,104.843
aegirine_eq,setup_slack_ns,-1.86962
aegirine_eq,synth_cells,130731
aegirine_eq,timed_endpoints,22890
aegirine_eq,wire_length_um,4.41069e+06
