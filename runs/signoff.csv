name,figure,value
scu,bench_cycles_per_fill,4
scu,bench_miss_latency,8
scu,cell_area_um2,1.5942e+06
scu,core_area_um2,5.64669e+06
scu,die_area_um2,5.73405e+06
scu,excepted_endpoints,23940
scu,exceptions,9
scu,hold_slack_ns,0.073586
scu,max_delays_ns,65.3
scu,period_ns,8.695
scu,power_mw,44.7237
scu,setup_slack_ns,0.311974
scu,synth_cells,57353
scu,timed_endpoints,85880
scu,wire_length_um,7.89244e+06
scu_revb,bench_cycles_per_fill,4
scu_revb,bench_miss_latency,8
scu_revb,cell_area_um2,1.59429e+06
scu_revb,core_area_um2,5.64669e+06
scu_revb,die_area_um2,5.73405e+06
scu_revb,eco_changed_cells,2
scu_revb,excepted_endpoints,23940
scu_revb,exceptions,9
scu_revb,hold_slack_ns,0.073153
scu_revb,max_delays_ns,65.3
scu_revb,period_ns,8.695
scu_revb,power_mw,44.7766
scu_revb,setup_slack_ns,0.079435
scu_revb,synth_cells,57353
scu_revb,timed_endpoints,85880
scu_revb,wire_length_um,8.09198e+06
