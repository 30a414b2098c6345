name,figure,value
scu,bench_cycles_per_fill,4
scu,bench_miss_latency,8
scu,cell_area_um2,1.60297e+06
scu,core_area_um2,5.64669e+06
scu,die_area_um2,5.73405e+06
scu,excepted_endpoints,24168
scu,exceptions,9
scu,hold_slack_ns,0.042361
scu,max_delays_ns,65.3
scu,period_ns,8.695
scu,power_mw,45.2699
scu,setup_slack_ns,0.393718
scu,synth_cells,57353
scu,timed_endpoints,86338
scu,wire_length_um,8.13341e+06
scu_125,bench_cycles_per_fill,4
scu_125,bench_miss_latency,8
scu_125,cell_area_um2,1.65012e+06
scu_125,core_area_um2,5.64669e+06
scu_125,die_area_um2,5.73405e+06
scu_125,excepted_endpoints,24174
scu_125,exceptions,9
scu_125,hold_slack_ns,0.05371
scu_125,max_delays_ns,63.22
scu_125,period_ns,8
scu_125,power_mw,53.3211
scu_125,setup_slack_ns,0.156584
scu_125,synth_cells,59557
scu_125,timed_endpoints,86334
scu_125,wire_length_um,8.20218e+06
scu_125_revb,bench_cycles_per_fill,4
scu_125_revb,bench_miss_latency,8
scu_125_revb,cell_area_um2,1.65333e+06
scu_125_revb,core_area_um2,5.64669e+06
scu_125_revb,die_area_um2,5.73405e+06
scu_125_revb,eco_changed_cells,480
scu_125_revb,excepted_endpoints,24174
scu_125_revb,exceptions,9
scu_125_revb,hold_slack_ns,0.053726
scu_125_revb,max_delays_ns,63.22
scu_125_revb,period_ns,8
scu_125_revb,power_mw,53.4236
scu_125_revb,setup_slack_ns,0.255955
scu_125_revb,synth_cells,59557
scu_125_revb,timed_endpoints,86334
scu_125_revb,wire_length_um,8.38208e+06
scu_r12,bench_cycles_per_fill,4
scu_r12,bench_miss_latency,8
scu_r12,cell_area_um2,1.60297e+06
scu_r12,core_area_um2,5.64669e+06
scu_r12,die_area_um2,5.73405e+06
scu_r12,eco_changed_cells,0
scu_r12,excepted_endpoints,24168
scu_r12,exceptions,9
scu_r12,hold_slack_ns,0.042364
scu_r12,max_delays_ns,65.3
scu_r12,period_ns,8.695
scu_r12,power_mw,45.2751
scu_r12,setup_slack_ns,0.393716
scu_r12,synth_cells,57801
scu_r12,timed_endpoints,86342
scu_r12,wire_length_um,8.14105e+06
scu_r12_revb,bench_cycles_per_fill,4
scu_r12_revb,bench_miss_latency,8
scu_r12_revb,cell_area_um2,1.603e+06
scu_r12_revb,core_area_um2,5.64669e+06
scu_r12_revb,die_area_um2,5.73405e+06
scu_r12_revb,eco_changed_cells,0
scu_r12_revb,excepted_endpoints,24168
scu_r12_revb,exceptions,9
scu_r12_revb,hold_slack_ns,0.042349
scu_r12_revb,max_delays_ns,65.3
scu_r12_revb,period_ns,8.695
scu_r12_revb,power_mw,45.3115
scu_r12_revb,setup_slack_ns,0.307758
scu_r12_revb,synth_cells,57801
scu_r12_revb,timed_endpoints,86342
scu_r12_revb,wire_length_um,8.34461e+06
scu_r21,bench_cycles_per_fill,4
scu_r21,bench_miss_latency,8
scu_r21,cell_area_um2,1.59838e+06
scu_r21,core_area_um2,5.64669e+06
scu_r21,die_area_um2,5.73405e+06
scu_r21,excepted_endpoints,24174
scu_r21,exceptions,9
scu_r21,hold_slack_ns,0.031909
scu_r21,max_delays_ns,63.22
scu_r21,period_ns,8
scu_r21,power_mw,47.2501
scu_r21,setup_slack_ns,0.126087
scu_r21,synth_cells,56793
scu_r21,timed_endpoints,86354
scu_r21,wire_length_um,8.27429e+06
scu_r21_revb,bench_cycles_per_fill,4
scu_r21_revb,bench_miss_latency,8
scu_r21_revb,cell_area_um2,1.60126e+06
scu_r21_revb,core_area_um2,5.64669e+06
scu_r21_revb,die_area_um2,5.73405e+06
scu_r21_revb,eco_changed_cells,698
scu_r21_revb,excepted_endpoints,24174
scu_r21_revb,exceptions,9
scu_r21_revb,hold_slack_ns,0.036753
scu_r21_revb,max_delays_ns,63.22
scu_r21_revb,period_ns,8
scu_r21_revb,power_mw,47.3395
scu_r21_revb,setup_slack_ns,0.302621
scu_r21_revb,synth_cells,56793
scu_r21_revb,timed_endpoints,86354
scu_r21_revb,wire_length_um,8.4562e+06
scu_r22,bench_cycles_per_fill,4
scu_r22,bench_miss_latency,8
scu_r22,cell_area_um2,1.58774e+06
scu_r22,core_area_um2,5.64669e+06
scu_r22,die_area_um2,5.73405e+06
scu_r22,excepted_endpoints,24240
scu_r22,exceptions,9
scu_r22,hold_slack_ns,0.037405
scu_r22,max_delays_ns,63.22
scu_r22,period_ns,8
scu_r22,power_mw,48.2937
scu_r22,setup_slack_ns,0.109475
scu_r22,synth_cells,57517
scu_r22,timed_endpoints,86539
scu_r22,wire_length_um,7.98765e+06
scu_r22_revb,bench_cycles_per_fill,4
scu_r22_revb,bench_miss_latency,8
scu_r22_revb,cell_area_um2,1.59003e+06
scu_r22_revb,core_area_um2,5.64669e+06
scu_r22_revb,die_area_um2,5.73405e+06
scu_r22_revb,eco_changed_cells,492
scu_r22_revb,excepted_endpoints,24240
scu_r22_revb,exceptions,9
scu_r22_revb,hold_slack_ns,0.037671
scu_r22_revb,max_delays_ns,63.22
scu_r22_revb,period_ns,8
scu_r22_revb,power_mw,48.365
scu_r22_revb,setup_slack_ns,0.207871
scu_r22_revb,synth_cells,57517
scu_r22_revb,timed_endpoints,86539
scu_r22_revb,wire_length_um,8.16737e+06
scu_r23,bench_cycles_per_fill,4
scu_r23,bench_miss_latency,8
scu_r23,cell_area_um2,1.61103e+06
scu_r23,core_area_um2,5.64669e+06
scu_r23,die_area_um2,5.73405e+06
scu_r23,excepted_endpoints,24326
scu_r23,exceptions,9
scu_r23,hold_slack_ns,0.044468
scu_r23,max_delays_ns,63.22
scu_r23,period_ns,8
scu_r23,power_mw,49.5964
scu_r23,setup_slack_ns,0.141227
scu_r23,synth_cells,58670
scu_r23,timed_endpoints,87365
scu_r23,wire_length_um,8.27861e+06
scu_r23_revb,bench_cycles_per_fill,4
scu_r23_revb,bench_miss_latency,8
scu_r23_revb,cell_area_um2,1.61334e+06
scu_r23_revb,core_area_um2,5.64669e+06
scu_r23_revb,die_area_um2,5.73405e+06
scu_r23_revb,eco_changed_cells,505
scu_r23_revb,excepted_endpoints,24326
scu_r23_revb,exceptions,9
scu_r23_revb,hold_slack_ns,0.036699
scu_r23_revb,max_delays_ns,63.22
scu_r23_revb,period_ns,8
scu_r23_revb,power_mw,49.6772
scu_r23_revb,setup_slack_ns,0.186757
scu_r23_revb,synth_cells,58670
scu_r23_revb,timed_endpoints,87365
scu_r23_revb,wire_length_um,8.46148e+06
scu_revb,bench_cycles_per_fill,4
scu_revb,bench_miss_latency,8
scu_revb,cell_area_um2,1.603e+06
scu_revb,core_area_um2,5.64669e+06
scu_revb,die_area_um2,5.73405e+06
scu_revb,eco_changed_cells,4
scu_revb,excepted_endpoints,24168
scu_revb,exceptions,9
scu_revb,hold_slack_ns,0.042347
scu_revb,max_delays_ns,65.3
scu_revb,period_ns,8.695
scu_revb,power_mw,45.306
scu_revb,setup_slack_ns,0.370972
scu_revb,synth_cells,57353
scu_revb,timed_endpoints,86338
scu_revb,wire_length_um,8.33699e+06
