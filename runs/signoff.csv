name,figure,value
ics_canceller,bench_cycles_per_sample,16
ics_canceller,bench_fixed_latency_ns,2116
ics_canceller,bench_latency_spread_cycles,0
ics_canceller,cell_area_um2,334770
ics_canceller,core_area_um2,547842
ics_canceller,die_area_um2,566809
ics_canceller,excepted_endpoints,54
ics_canceller,exceptions,6
ics_canceller,hold_slack_ns,0.034605
ics_canceller,max_delays_ns,8.138
ics_canceller,period_ns,8.138
ics_canceller,power_mw,13.0262
ics_canceller,setup_slack_ns,2.01432
ics_canceller,synth_cells,16701
ics_canceller,timed_endpoints,17342
ics_canceller,wire_length_um,738559
ics_top,bench_cycles_per_sample,16
ics_top,bench_fixed_latency_ns,2116
ics_top,bench_latency_spread_cycles,0
ics_top,cell_area_um2,918874
ics_top,core_area_um2,5.4017e+06
ics_top,die_area_um2,5.50714e+06
ics_top,excepted_endpoints,122
ics_top,exceptions,11
ics_top,hold_slack_ns,0.064456
ics_top,max_delays_ns,8.138
ics_top,period_ns,8.138
ics_top,power_mw,88.0049
ics_top,setup_slack_ns,0.906778
ics_top,synth_cells,34477
ics_top,timed_endpoints,47571
ics_top,wire_length_um,2.66034e+06
