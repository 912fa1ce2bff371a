name,figure,value
cae_lane,bench_latency_cycles,6
cae_lane,bench_latency_spread_cycles,0
cae_lane,bench_pixels_per_cycle,32
cae_lane,cell_area_um2,229513
cae_lane,core_area_um2,921675
cae_lane,die_area_um2,972722
cae_lane,excepted_endpoints,0
cae_lane,exceptions,3
cae_lane,hold_slack_ns,0.062856
cae_lane,period_ns,8.47
cae_lane,power_mw,13.2386
cae_lane,setup_slack_ns,0.903195
cae_lane,synth_cells,5735
cae_lane,timed_endpoints,14488
cae_lane,wire_length_um,734645
cae_lane_140mhz,bench_latency_cycles,6
cae_lane_140mhz,bench_latency_spread_cycles,0
cae_lane_140mhz,bench_pixels_per_cycle,32
cae_lane_140mhz,cell_area_um2,232927
cae_lane_140mhz,core_area_um2,921675
cae_lane_140mhz,die_area_um2,972722
cae_lane_140mhz,excepted_endpoints,0
cae_lane_140mhz,exceptions,3
cae_lane_140mhz,hold_slack_ns,0.105351
cae_lane_140mhz,period_ns,7.14
cae_lane_140mhz,power_mw,15.1361
cae_lane_140mhz,setup_slack_ns,0.213046
cae_lane_140mhz,synth_cells,5753
cae_lane_140mhz,timed_endpoints,14488
cae_lane_140mhz,wire_length_um,760165
cae_lane_1k,bench_latency_cycles,6
cae_lane_1k,bench_latency_spread_cycles,0
cae_lane_1k,bench_pixels_per_cycle,32
cae_lane_1k,cell_area_um2,230610
cae_lane_1k,core_area_um2,1.15252e+06
cae_lane_1k,die_area_um2,1.20694e+06
cae_lane_1k,excepted_endpoints,0
cae_lane_1k,exceptions,3
cae_lane_1k,hold_slack_ns,0.016819
cae_lane_1k,period_ns,8.47
cae_lane_1k,power_mw,12.9752
cae_lane_1k,setup_slack_ns,1.05826
cae_lane_1k,synth_cells,5776
cae_lane_1k,timed_endpoints,14539
cae_lane_1k,wire_length_um,786749
cae_lane_r14,bench_latency_cycles,6
cae_lane_r14,bench_latency_spread_cycles,0
cae_lane_r14,bench_pixels_per_cycle,32
cae_lane_r14,cell_area_um2,231351
cae_lane_r14,core_area_um2,921675
cae_lane_r14,die_area_um2,972722
cae_lane_r14,excepted_endpoints,0
cae_lane_r14,exceptions,3
cae_lane_r14,hold_slack_ns,0.011215
cae_lane_r14,period_ns,7.14
cae_lane_r14,power_mw,15.1339
cae_lane_r14,setup_slack_ns,0.38307
cae_lane_r14,synth_cells,5753
cae_lane_r14,timed_endpoints,14488
cae_lane_r14,wire_length_um,752953
cae_lane_r14_rehearsal,bench_latency_cycles,6
cae_lane_r14_rehearsal,bench_latency_spread_cycles,0
cae_lane_r14_rehearsal,bench_pixels_per_cycle,32
cae_lane_r14_rehearsal,cell_area_um2,231351
cae_lane_r14_rehearsal,core_area_um2,921675
cae_lane_r14_rehearsal,die_area_um2,972722
cae_lane_r14_rehearsal,excepted_endpoints,0
cae_lane_r14_rehearsal,exceptions,3
cae_lane_r14_rehearsal,hold_slack_ns,0.011215
cae_lane_r14_rehearsal,period_ns,7.14
cae_lane_r14_rehearsal,power_mw,15.1339
cae_lane_r14_rehearsal,setup_slack_ns,0.38307
cae_lane_r14_rehearsal,synth_cells,5753
cae_lane_r14_rehearsal,timed_endpoints,14488
cae_lane_r14_rehearsal,wire_length_um,752981
cae_lane_r16,bench_latency_cycles,6
cae_lane_r16,bench_latency_spread_cycles,0
cae_lane_r16,bench_pixels_per_cycle,32
cae_lane_r16,cell_area_um2,231351
cae_lane_r16,core_area_um2,921675
cae_lane_r16,die_area_um2,972722
cae_lane_r16,excepted_endpoints,0
cae_lane_r16,exceptions,3
cae_lane_r16,hold_slack_ns,0.011237
cae_lane_r16,period_ns,7.14
cae_lane_r16,power_mw,15.1338
cae_lane_r16,setup_slack_ns,0.382975
cae_lane_r16,synth_cells,5681
cae_lane_r16,timed_endpoints,14488
cae_lane_r16,wire_length_um,753395
cae_top,bench_latency_cycles,6
cae_top,bench_latency_spread_cycles,0
cae_top,bench_pixels_per_cycle,32
cae_top,cell_area_um2,306354
cae_top,core_area_um2,4.73513e+06
cae_top,die_area_um2,4.73798e+06
cae_top,excepted_endpoints,4054
cae_top,exceptions,15
cae_top,hold_slack_ns,0.063009
cae_top,latency_drift_cycles,0
cae_top,max_delays_ns,8.47
cae_top,period_ns,8.47
cae_top,power_mw,78.4668
cae_top,setup_slack_ns,0.931895
cae_top,synth_cells,4410
cae_top,timed_endpoints,21619
cae_top,wire_length_um,1.17697e+06
cae_top_140mhz,bench_latency_cycles,6
cae_top_140mhz,bench_latency_spread_cycles,0
cae_top_140mhz,bench_pixels_per_cycle,32
cae_top_140mhz,cell_area_um2,289272
cae_top_140mhz,core_area_um2,4.73513e+06
cae_top_140mhz,die_area_um2,4.73798e+06
cae_top_140mhz,excepted_endpoints,4070
cae_top_140mhz,exceptions,15
cae_top_140mhz,hold_slack_ns,0.093878
cae_top_140mhz,latency_drift_cycles,0
cae_top_140mhz,max_delays_ns,7.14
cae_top_140mhz,period_ns,7.14
cae_top_140mhz,power_mw,87.5534
cae_top_140mhz,setup_slack_ns,0.70583
cae_top_140mhz,synth_cells,4448
cae_top_140mhz,timed_endpoints,21647
cae_top_140mhz,wire_length_um,1.4122e+06
cae_top_1k,bench_latency_cycles,6
cae_top_1k,bench_latency_spread_cycles,0
cae_top_1k,bench_pixels_per_cycle,32
cae_top_1k,cell_area_um2,307071
cae_top_1k,core_area_um2,5.74902e+06
cae_top_1k,die_area_um2,5.75194e+06
cae_top_1k,excepted_endpoints,4196
cae_top_1k,exceptions,15
cae_top_1k,hold_slack_ns,0.104807
cae_top_1k,latency_drift_cycles,0
cae_top_1k,max_delays_ns,8.47
cae_top_1k,period_ns,8.47
cae_top_1k,power_mw,77.0315
cae_top_1k,setup_slack_ns,1.57472
cae_top_1k,synth_cells,4778
cae_top_1k,timed_endpoints,22243
cae_top_1k,wire_length_um,1.56181e+06
cae_top_eco,bench_latency_cycles,6
cae_top_eco,bench_latency_spread_cycles,0
cae_top_eco,bench_pixels_per_cycle,32
cae_top_eco,cell_area_um2,307265
cae_top_eco,core_area_um2,4.73513e+06
cae_top_eco,die_area_um2,4.73798e+06
cae_top_eco,excepted_endpoints,4070
cae_top_eco,exceptions,15
cae_top_eco,hold_slack_ns,0.059352
cae_top_eco,latency_drift_cycles,0
cae_top_eco,max_delays_ns,8.47
cae_top_eco,period_ns,8.47
cae_top_eco,power_mw,78.5458
cae_top_eco,setup_slack_ns,0.895821
cae_top_eco,synth_cells,4444
cae_top_eco,timed_endpoints,21647
cae_top_eco,wire_length_um,1.2068e+06
cae_top_r12,bench_latency_cycles,6
cae_top_r12,bench_latency_spread_cycles,0
cae_top_r12,bench_pixels_per_cycle,32
cae_top_r12,cell_area_um2,279465
cae_top_r12,core_area_um2,4.73513e+06
cae_top_r12,die_area_um2,4.73798e+06
cae_top_r12,excepted_endpoints,4070
cae_top_r12,exceptions,15
cae_top_r12,hold_slack_ns,0.089949
cae_top_r12,latency_drift_cycles,0
cae_top_r12,max_delays_ns,8.47
cae_top_r12,period_ns,8.47
cae_top_r12,power_mw,74.2367
cae_top_r12,setup_slack_ns,0.925359
cae_top_r12,synth_cells,4444
cae_top_r12,timed_endpoints,21647
cae_top_r12,wire_length_um,1.20937e+06
cae_top_r14,bench_latency_cycles,6
cae_top_r14,bench_latency_spread_cycles,0
cae_top_r14,bench_pixels_per_cycle,32
cae_top_r14,cell_area_um2,297177
cae_top_r14,core_area_um2,4.73513e+06
cae_top_r14,die_area_um2,4.73798e+06
cae_top_r14,excepted_endpoints,4070
cae_top_r14,exceptions,15
cae_top_r14,hold_slack_ns,0.096408
cae_top_r14,latency_drift_cycles,0
cae_top_r14,max_delays_ns,7.14
cae_top_r14,period_ns,7.14
cae_top_r14,power_mw,88.5248
cae_top_r14,setup_slack_ns,0.311386
cae_top_r14,synth_cells,4448
cae_top_r14,timed_endpoints,21647
cae_top_r14,wire_length_um,1.41279e+06
cae_top_r14_rehearsal,bench_latency_cycles,6
cae_top_r14_rehearsal,bench_latency_spread_cycles,0
cae_top_r14_rehearsal,bench_pixels_per_cycle,32
cae_top_r14_rehearsal,cell_area_um2,297177
cae_top_r14_rehearsal,core_area_um2,4.73513e+06
cae_top_r14_rehearsal,die_area_um2,4.73798e+06
cae_top_r14_rehearsal,excepted_endpoints,4070
cae_top_r14_rehearsal,exceptions,15
cae_top_r14_rehearsal,hold_slack_ns,0.096408
cae_top_r14_rehearsal,latency_drift_cycles,0
cae_top_r14_rehearsal,max_delays_ns,7.14
cae_top_r14_rehearsal,period_ns,7.14
cae_top_r14_rehearsal,power_mw,88.5248
cae_top_r14_rehearsal,setup_slack_ns,0.311386
cae_top_r14_rehearsal,synth_cells,4448
cae_top_r14_rehearsal,timed_endpoints,21647
cae_top_r14_rehearsal,wire_length_um,1.41283e+06
cae_top_r15,bench_latency_cycles,6
cae_top_r15,bench_latency_spread_cycles,0
cae_top_r15,bench_pixels_per_cycle,32
cae_top_r15,cell_area_um2,297177
cae_top_r15,core_area_um2,4.73513e+06
cae_top_r15,die_area_um2,4.73798e+06
cae_top_r15,excepted_endpoints,4072
cae_top_r15,exceptions,15
cae_top_r15,hold_slack_ns,0.096408
cae_top_r15,latency_drift_cycles,0
cae_top_r15,max_delays_ns,7.14
cae_top_r15,period_ns,7.14
cae_top_r15,power_mw,88.528
cae_top_r15,setup_slack_ns,0.311417
cae_top_r15,synth_cells,4465
cae_top_r15,timed_endpoints,21651
cae_top_r15,wire_length_um,1.41962e+06
cae_top_r16,bench_latency_cycles,6
cae_top_r16,bench_latency_spread_cycles,0
cae_top_r16,bench_pixels_per_cycle,32
cae_top_r16,cell_area_um2,303636
cae_top_r16,core_area_um2,4.73513e+06
cae_top_r16,die_area_um2,4.73798e+06
cae_top_r16,excepted_endpoints,4190
cae_top_r16,exceptions,15
cae_top_r16,hold_slack_ns,0.09727
cae_top_r16,latency_drift_cycles,0
cae_top_r16,max_delays_ns,7.14
cae_top_r16,period_ns,7.14
cae_top_r16,power_mw,89.152
cae_top_r16,setup_slack_ns,0.290486
cae_top_r16,synth_cells,4656
cae_top_r16,timed_endpoints,22042
cae_top_r16,wire_length_um,1.5835e+06
