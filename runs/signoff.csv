name,figure,value
ics_canceller,bench_cycles_per_sample,16
ics_canceller,bench_fixed_latency_ns,2116
ics_canceller,bench_latency_spread_cycles,0
ics_canceller,cell_area_um2,349290
ics_canceller,core_area_um2,542110
ics_canceller,die_area_um2,561125
ics_canceller,excepted_endpoints,58
ics_canceller,exceptions,7
ics_canceller,hold_slack_ns,0.096868
ics_canceller,max_delays_ns,8.138
ics_canceller,period_ns,8.138
ics_canceller,power_mw,11.6851
ics_canceller,setup_slack_ns,2.06071
ics_canceller,synth_cells,16223
ics_canceller,timed_endpoints,29003
ics_canceller,wire_length_um,760421
ics_canceller_eco1,bench_cycles_per_sample,16
ics_canceller_eco1,bench_fixed_latency_ns,2116
ics_canceller_eco1,bench_latency_spread_cycles,0
ics_canceller_eco1,cell_area_um2,347236
ics_canceller_eco1,core_area_um2,547737
ics_canceller_eco1,die_area_um2,566849
ics_canceller_eco1,excepted_endpoints,54
ics_canceller_eco1,exceptions,7
ics_canceller_eco1,hold_slack_ns,0.086737
ics_canceller_eco1,max_delays_ns,8.138
ics_canceller_eco1,period_ns,8.138
ics_canceller_eco1,power_mw,13.2606
ics_canceller_eco1,setup_slack_ns,2.12746
ics_canceller_eco1,synth_cells,16750
ics_canceller_eco1,timed_endpoints,28930
ics_canceller_eco1,wire_length_um,755806
ics_top,bench_cycles_per_sample,16
ics_top,bench_fixed_latency_ns,2116
ics_top,bench_latency_spread_cycles,0
ics_top,cell_area_um2,986001
ics_top,core_area_um2,5.11778e+06
ics_top,die_area_um2,5.22316e+06
ics_top,excepted_endpoints,114
ics_top,exceptions,15
ics_top,hold_slack_ns,0.091183
ics_top,max_delays_ns,8.138
ics_top,period_ns,8.138
ics_top,power_mw,74.4746
ics_top,setup_slack_ns,0.689697
ics_top,synth_cells,35925
ics_top,timed_endpoints,65802
ics_top,wire_length_um,3.00528e+06
ics_top_eco1,bench_cycles_per_sample,16
ics_top_eco1,bench_fixed_latency_ns,2116
ics_top_eco1,bench_latency_spread_cycles,0
ics_top_eco1,cell_area_um2,927627
ics_top_eco1,core_area_um2,5.15524e+06
ics_top_eco1,die_area_um2,5.26105e+06
ics_top_eco1,excepted_endpoints,118
ics_top_eco1,exceptions,15
ics_top_eco1,hold_slack_ns,0.102622
ics_top_eco1,max_delays_ns,8.138
ics_top_eco1,period_ns,8.138
ics_top_eco1,power_mw,88.7901
ics_top_eco1,setup_slack_ns,0.895681
ics_top_eco1,synth_cells,34382
ics_top_eco1,timed_endpoints,75926
ics_top_eco1,wire_length_um,2.5597e+06
ics_top_sp,bench_cycles_per_sample,16
ics_top_sp,bench_fixed_latency_ns,2116
ics_top_sp,bench_latency_spread_cycles,0
ics_top_sp,cell_area_um2,964103
ics_top_sp,core_area_um2,4.6812e+06
ics_top_sp,die_area_um2,4.78383e+06
ics_top_sp,excepted_endpoints,114
ics_top_sp,exceptions,15
ics_top_sp,hold_slack_ns,0.119334
ics_top_sp,max_delays_ns,8.138
ics_top_sp,period_ns,8.138
ics_top_sp,power_mw,74.103
ics_top_sp,setup_slack_ns,0.69921
ics_top_sp,synth_cells,36101
ics_top_sp,timed_endpoints,66676
ics_top_sp,wire_length_um,2.88187e+06
