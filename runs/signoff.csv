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
