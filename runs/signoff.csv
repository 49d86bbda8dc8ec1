name,figure,value
rpm_engine,bench_cycles,2400
rpm_engine,bench_fwd_descriptors,2400
rpm_engine,bench_fwd_per_cycle,1
rpm_engine,bench_fwd_stall_cycles,0
rpm_engine,bench_hot_cycles,1500
rpm_engine,bench_hot_fwd_descriptors,154
rpm_engine,bench_hot_fwd_per_cycle,0.102667
rpm_engine,bench_hot_fwd_stall_cycles,1346
rpm_engine,bench_hot_rev_descriptors,1425
rpm_engine,bench_hot_rev_per_cycle,0.95
rpm_engine,bench_hot_rev_stall_cycles,75
rpm_engine,bench_rev_descriptors,2400
rpm_engine,bench_rev_latency_max,10
rpm_engine,bench_rev_per_cycle,1
rpm_engine,bench_rev_stall_cycles,0
rpm_engine,cell_area_um2,3999.92
rpm_engine,core_area_um2,85725.2
rpm_engine,die_area_um2,85725.2
rpm_engine,excepted_endpoints,328
rpm_engine,exceptions,17
rpm_engine,hold_slack_ns,0.006396
rpm_engine,max_delays_ns,12.889
rpm_engine,period_ns,0.889
rpm_engine,power_mw,259.912
rpm_engine,setup_slack_ns,0.053453
rpm_engine,synth_cells,16948
rpm_engine,timed_endpoints,31574
rpm_engine,wire_length_um,455729
rpm_engine_1200,bench_cycles,2400
rpm_engine_1200,bench_fwd_descriptors,2400
rpm_engine_1200,bench_fwd_per_cycle,1
rpm_engine_1200,bench_fwd_stall_cycles,0
rpm_engine_1200,bench_hot_cycles,1500
rpm_engine_1200,bench_hot_fwd_descriptors,282
rpm_engine_1200,bench_hot_fwd_per_cycle,0.188
rpm_engine_1200,bench_hot_fwd_stall_cycles,1217
rpm_engine_1200,bench_hot_rev_descriptors,1375
rpm_engine_1200,bench_hot_rev_per_cycle,0.916667
rpm_engine_1200,bench_hot_rev_stall_cycles,125
rpm_engine_1200,bench_rev_descriptors,2400
rpm_engine_1200,bench_rev_latency_max,10
rpm_engine_1200,bench_rev_per_cycle,1
rpm_engine_1200,bench_rev_stall_cycles,0
rpm_engine_1200,cell_area_um2,4068.91
rpm_engine_1200,core_area_um2,85725.2
rpm_engine_1200,die_area_um2,85725.2
rpm_engine_1200,excepted_endpoints,328
rpm_engine_1200,exceptions,17
rpm_engine_1200,hold_slack_ns,0.002415
rpm_engine_1200,max_delays_ns,12.833
rpm_engine_1200,period_ns,0.833
rpm_engine_1200,power_mw,277.547
rpm_engine_1200,setup_slack_ns,0.022338
rpm_engine_1200,synth_cells,16923
rpm_engine_1200,timed_endpoints,31574
rpm_engine_1200,wire_length_um,456640
rpm_engine_learn_wait,bench_cycles,2400
rpm_engine_learn_wait,bench_fwd_descriptors,2400
rpm_engine_learn_wait,bench_fwd_per_cycle,1
rpm_engine_learn_wait,bench_fwd_stall_cycles,0
rpm_engine_learn_wait,bench_hot_cycles,1500
rpm_engine_learn_wait,bench_hot_fwd_descriptors,282
rpm_engine_learn_wait,bench_hot_fwd_per_cycle,0.188
rpm_engine_learn_wait,bench_hot_fwd_stall_cycles,1217
rpm_engine_learn_wait,bench_hot_rev_descriptors,1375
rpm_engine_learn_wait,bench_hot_rev_per_cycle,0.916667
rpm_engine_learn_wait,bench_hot_rev_stall_cycles,125
rpm_engine_learn_wait,bench_rev_descriptors,2400
rpm_engine_learn_wait,bench_rev_latency_max,10
rpm_engine_learn_wait,bench_rev_per_cycle,1
rpm_engine_learn_wait,bench_rev_stall_cycles,0
rpm_engine_learn_wait,cell_area_um2,3999.92
rpm_engine_learn_wait,core_area_um2,85725.2
rpm_engine_learn_wait,die_area_um2,85725.2
rpm_engine_learn_wait,excepted_endpoints,328
rpm_engine_learn_wait,exceptions,17
rpm_engine_learn_wait,hold_slack_ns,0.006396
rpm_engine_learn_wait,max_delays_ns,12.889
rpm_engine_learn_wait,period_ns,0.889
rpm_engine_learn_wait,power_mw,259.912
rpm_engine_learn_wait,setup_slack_ns,0.053453
rpm_engine_learn_wait,synth_cells,16948
rpm_engine_learn_wait,timed_endpoints,31574
rpm_engine_learn_wait,wire_length_um,455729
rpm_engine_r17,bench_cycles,2400
rpm_engine_r17,bench_fwd_descriptors,2400
rpm_engine_r17,bench_fwd_per_cycle,1
rpm_engine_r17,bench_fwd_stall_cycles,0
rpm_engine_r17,bench_hot_cycles,1500
rpm_engine_r17,bench_hot_fwd_descriptors,282
rpm_engine_r17,bench_hot_fwd_per_cycle,0.188
rpm_engine_r17,bench_hot_fwd_stall_cycles,1217
rpm_engine_r17,bench_hot_rev_descriptors,1375
rpm_engine_r17,bench_hot_rev_per_cycle,0.916667
rpm_engine_r17,bench_hot_rev_stall_cycles,125
rpm_engine_r17,bench_rev_descriptors,2400
rpm_engine_r17,bench_rev_latency_max,10
rpm_engine_r17,bench_rev_per_cycle,1
rpm_engine_r17,bench_rev_stall_cycles,0
rpm_engine_r17,cell_area_um2,4143.4
rpm_engine_r17,core_area_um2,85561.8
rpm_engine_r17,die_area_um2,85725.2
rpm_engine_r17,excepted_endpoints,328
rpm_engine_r17,exceptions,17
rpm_engine_r17,hold_slack_ns,0.003142
rpm_engine_r17,max_delays_ns,12.889
rpm_engine_r17,period_ns,0.889
rpm_engine_r17,power_mw,259.982
rpm_engine_r17,setup_slack_ns,0.074535
rpm_engine_r17,synth_cells,16940
rpm_engine_r17,timed_endpoints,31574
rpm_engine_r17,wire_length_um,459621
rpm_engine_r17_1200,bench_cycles,2400
rpm_engine_r17_1200,bench_fwd_descriptors,2400
rpm_engine_r17_1200,bench_fwd_per_cycle,1
rpm_engine_r17_1200,bench_fwd_stall_cycles,0
rpm_engine_r17_1200,bench_hot_cycles,1500
rpm_engine_r17_1200,bench_hot_fwd_descriptors,282
rpm_engine_r17_1200,bench_hot_fwd_per_cycle,0.188
rpm_engine_r17_1200,bench_hot_fwd_stall_cycles,1217
rpm_engine_r17_1200,bench_hot_rev_descriptors,1375
rpm_engine_r17_1200,bench_hot_rev_per_cycle,0.916667
rpm_engine_r17_1200,bench_hot_rev_stall_cycles,125
rpm_engine_r17_1200,bench_rev_descriptors,2400
rpm_engine_r17_1200,bench_rev_latency_max,10
rpm_engine_r17_1200,bench_rev_per_cycle,1
rpm_engine_r17_1200,bench_rev_stall_cycles,0
rpm_engine_r17_1200,cell_area_um2,4106.34
rpm_engine_r17_1200,core_area_um2,85561.8
rpm_engine_r17_1200,die_area_um2,85725.2
rpm_engine_r17_1200,excepted_endpoints,328
rpm_engine_r17_1200,exceptions,17
rpm_engine_r17_1200,hold_slack_ns,0.004682
rpm_engine_r17_1200,max_delays_ns,12.833
rpm_engine_r17_1200,period_ns,0.833
rpm_engine_r17_1200,power_mw,277.386
rpm_engine_r17_1200,setup_slack_ns,0.030615
rpm_engine_r17_1200,synth_cells,16951
rpm_engine_r17_1200,timed_endpoints,31574
rpm_engine_r17_1200,wire_length_um,456579
rpm_engine_r18,bench_cycles,2400
rpm_engine_r18,bench_fwd_descriptors,2400
rpm_engine_r18,bench_fwd_per_cycle,1
rpm_engine_r18,bench_fwd_stall_cycles,0
rpm_engine_r18,bench_hot_cycles,1500
rpm_engine_r18,bench_hot_fwd_descriptors,282
rpm_engine_r18,bench_hot_fwd_per_cycle,0.188
rpm_engine_r18,bench_hot_fwd_stall_cycles,1217
rpm_engine_r18,bench_hot_rev_descriptors,1375
rpm_engine_r18,bench_hot_rev_per_cycle,0.916667
rpm_engine_r18,bench_hot_rev_stall_cycles,125
rpm_engine_r18,bench_rev_descriptors,2400
rpm_engine_r18,bench_rev_latency_max,10
rpm_engine_r18,bench_rev_per_cycle,1
rpm_engine_r18,bench_rev_stall_cycles,0
rpm_engine_r18,cell_area_um2,4022.05
rpm_engine_r18,core_area_um2,85561.8
rpm_engine_r18,die_area_um2,85725.2
rpm_engine_r18,excepted_endpoints,328
rpm_engine_r18,exceptions,17
rpm_engine_r18,hold_slack_ns,0.00599
rpm_engine_r18,max_delays_ns,12.889
rpm_engine_r18,period_ns,0.889
rpm_engine_r18,power_mw,259.516
rpm_engine_r18,setup_slack_ns,0.041289
rpm_engine_r18,synth_cells,16900
rpm_engine_r18,timed_endpoints,31574
rpm_engine_r18,wire_length_um,459658
rpm_engine_r18_1200,bench_cycles,2400
rpm_engine_r18_1200,bench_fwd_descriptors,2400
rpm_engine_r18_1200,bench_fwd_per_cycle,1
rpm_engine_r18_1200,bench_fwd_stall_cycles,0
rpm_engine_r18_1200,bench_hot_cycles,1500
rpm_engine_r18_1200,bench_hot_fwd_descriptors,282
rpm_engine_r18_1200,bench_hot_fwd_per_cycle,0.188
rpm_engine_r18_1200,bench_hot_fwd_stall_cycles,1217
rpm_engine_r18_1200,bench_hot_rev_descriptors,1375
rpm_engine_r18_1200,bench_hot_rev_per_cycle,0.916667
rpm_engine_r18_1200,bench_hot_rev_stall_cycles,125
rpm_engine_r18_1200,bench_rev_descriptors,2400
rpm_engine_r18_1200,bench_rev_latency_max,10
rpm_engine_r18_1200,bench_rev_per_cycle,1
rpm_engine_r18_1200,bench_rev_stall_cycles,0
rpm_engine_r18_1200,cell_area_um2,3993.35
rpm_engine_r18_1200,core_area_um2,85561.8
rpm_engine_r18_1200,die_area_um2,85725.2
rpm_engine_r18_1200,excepted_endpoints,328
rpm_engine_r18_1200,exceptions,17
rpm_engine_r18_1200,hold_slack_ns,0.003044
rpm_engine_r18_1200,max_delays_ns,12.833
rpm_engine_r18_1200,period_ns,0.833
rpm_engine_r18_1200,power_mw,277.205
rpm_engine_r18_1200,setup_slack_ns,0.035491
rpm_engine_r18_1200,synth_cells,16916
rpm_engine_r18_1200,timed_endpoints,31574
rpm_engine_r18_1200,wire_length_um,456939
rpm_engine_r19,bench_cycles,2400
rpm_engine_r19,bench_fwd_descriptors,2400
rpm_engine_r19,bench_fwd_per_cycle,1
rpm_engine_r19,bench_fwd_stall_cycles,0
rpm_engine_r19,bench_hot_cycles,1500
rpm_engine_r19,bench_hot_fwd_descriptors,282
rpm_engine_r19,bench_hot_fwd_per_cycle,0.188
rpm_engine_r19,bench_hot_fwd_stall_cycles,1217
rpm_engine_r19,bench_hot_rev_descriptors,1375
rpm_engine_r19,bench_hot_rev_per_cycle,0.916667
rpm_engine_r19,bench_hot_rev_stall_cycles,125
rpm_engine_r19,bench_rev_descriptors,2400
rpm_engine_r19,bench_rev_latency_max,10
rpm_engine_r19,bench_rev_per_cycle,1
rpm_engine_r19,bench_rev_stall_cycles,0
rpm_engine_r19,cell_area_um2,4008.68
rpm_engine_r19,core_area_um2,85561.8
rpm_engine_r19,die_area_um2,85725.2
rpm_engine_r19,excepted_endpoints,328
rpm_engine_r19,exceptions,17
rpm_engine_r19,hold_slack_ns,0.006139
rpm_engine_r19,max_delays_ns,12.889
rpm_engine_r19,period_ns,0.889
rpm_engine_r19,power_mw,259.537
rpm_engine_r19,setup_slack_ns,0.044509
rpm_engine_r19,synth_cells,16936
rpm_engine_r19,timed_endpoints,31579
rpm_engine_r19,wire_length_um,456588
rpm_engine_r19_1200,bench_cycles,2400
rpm_engine_r19_1200,bench_fwd_descriptors,2400
rpm_engine_r19_1200,bench_fwd_per_cycle,1
rpm_engine_r19_1200,bench_fwd_stall_cycles,0
rpm_engine_r19_1200,bench_hot_cycles,1500
rpm_engine_r19_1200,bench_hot_fwd_descriptors,282
rpm_engine_r19_1200,bench_hot_fwd_per_cycle,0.188
rpm_engine_r19_1200,bench_hot_fwd_stall_cycles,1217
rpm_engine_r19_1200,bench_hot_rev_descriptors,1375
rpm_engine_r19_1200,bench_hot_rev_per_cycle,0.916667
rpm_engine_r19_1200,bench_hot_rev_stall_cycles,125
rpm_engine_r19_1200,bench_rev_descriptors,2400
rpm_engine_r19_1200,bench_rev_latency_max,10
rpm_engine_r19_1200,bench_rev_per_cycle,1
rpm_engine_r19_1200,bench_rev_stall_cycles,0
rpm_engine_r19_1200,cell_area_um2,4117.22
rpm_engine_r19_1200,core_area_um2,85561.8
rpm_engine_r19_1200,die_area_um2,85725.2
rpm_engine_r19_1200,excepted_endpoints,328
rpm_engine_r19_1200,exceptions,17
rpm_engine_r19_1200,hold_slack_ns,0.003735
rpm_engine_r19_1200,max_delays_ns,12.833
rpm_engine_r19_1200,period_ns,0.833
rpm_engine_r19_1200,power_mw,277.406
rpm_engine_r19_1200,setup_slack_ns,0.043414
rpm_engine_r19_1200,synth_cells,16914
rpm_engine_r19_1200,timed_endpoints,31579
rpm_engine_r19_1200,wire_length_um,457430
rpm_engine_spares,bench_cycles,2400
rpm_engine_spares,bench_fwd_descriptors,2400
rpm_engine_spares,bench_fwd_per_cycle,1
rpm_engine_spares,bench_fwd_stall_cycles,0
rpm_engine_spares,bench_hot_cycles,1500
rpm_engine_spares,bench_hot_fwd_descriptors,282
rpm_engine_spares,bench_hot_fwd_per_cycle,0.188
rpm_engine_spares,bench_hot_fwd_stall_cycles,1217
rpm_engine_spares,bench_hot_rev_descriptors,1375
rpm_engine_spares,bench_hot_rev_per_cycle,0.916667
rpm_engine_spares,bench_hot_rev_stall_cycles,125
rpm_engine_spares,bench_rev_descriptors,2400
rpm_engine_spares,bench_rev_latency_max,10
rpm_engine_spares,bench_rev_per_cycle,1
rpm_engine_spares,bench_rev_stall_cycles,0
rpm_engine_spares,cell_area_um2,4046.11
rpm_engine_spares,core_area_um2,85725.2
rpm_engine_spares,die_area_um2,85725.2
rpm_engine_spares,excepted_endpoints,328
rpm_engine_spares,exceptions,17
rpm_engine_spares,hold_slack_ns,0.006396
rpm_engine_spares,max_delays_ns,12.889
rpm_engine_spares,period_ns,0.889
rpm_engine_spares,power_mw,259.916
rpm_engine_spares,setup_slack_ns,0.053453
rpm_engine_spares,synth_cells,16948
rpm_engine_spares,timed_endpoints,31574
rpm_engine_spares,wire_length_um,455930
rpm_slice,bench_cycles,2400
rpm_slice,bench_fwd_descriptors,2400
rpm_slice,bench_fwd_per_cycle,1
rpm_slice,bench_fwd_stall_cycles,0
rpm_slice,bench_hot_cycles,1500
rpm_slice,bench_hot_fwd_descriptors,154
rpm_slice,bench_hot_fwd_per_cycle,0.102667
rpm_slice,bench_hot_fwd_stall_cycles,1346
rpm_slice,bench_hot_rev_descriptors,1425
rpm_slice,bench_hot_rev_per_cycle,0.95
rpm_slice,bench_hot_rev_stall_cycles,75
rpm_slice,bench_rev_descriptors,2400
rpm_slice,bench_rev_latency_max,10
rpm_slice,bench_rev_per_cycle,1
rpm_slice,bench_rev_stall_cycles,0
rpm_slice,cell_area_um2,2375.26
rpm_slice,core_area_um2,14263.8
rpm_slice,die_area_um2,14263.8
rpm_slice,excepted_endpoints,0
rpm_slice,exceptions,4
rpm_slice,hold_slack_ns,0.0095
rpm_slice,period_ns,0.889
rpm_slice,power_mw,51.5422
rpm_slice,setup_slack_ns,0.043346
rpm_slice,synth_cells,12287
rpm_slice,timed_endpoints,13174
rpm_slice,wire_length_um,195960
rpm_slice_1200,bench_cycles,2400
rpm_slice_1200,bench_fwd_descriptors,2400
rpm_slice_1200,bench_fwd_per_cycle,1
rpm_slice_1200,bench_fwd_stall_cycles,0
rpm_slice_1200,bench_hot_cycles,1500
rpm_slice_1200,bench_hot_fwd_descriptors,282
rpm_slice_1200,bench_hot_fwd_per_cycle,0.188
rpm_slice_1200,bench_hot_fwd_stall_cycles,1217
rpm_slice_1200,bench_hot_rev_descriptors,1375
rpm_slice_1200,bench_hot_rev_per_cycle,0.916667
rpm_slice_1200,bench_hot_rev_stall_cycles,125
rpm_slice_1200,bench_rev_descriptors,2400
rpm_slice_1200,bench_rev_latency_max,10
rpm_slice_1200,bench_rev_per_cycle,1
rpm_slice_1200,bench_rev_stall_cycles,0
rpm_slice_1200,cell_area_um2,2437.4
rpm_slice_1200,core_area_um2,14263.8
rpm_slice_1200,die_area_um2,14263.8
rpm_slice_1200,excepted_endpoints,0
rpm_slice_1200,exceptions,4
rpm_slice_1200,hold_slack_ns,0.008683
rpm_slice_1200,period_ns,0.833
rpm_slice_1200,power_mw,55.1511
rpm_slice_1200,setup_slack_ns,0.025295
rpm_slice_1200,synth_cells,12386
rpm_slice_1200,timed_endpoints,13170
rpm_slice_1200,wire_length_um,200238
rpm_slice_learn_wait,bench_cycles,2400
rpm_slice_learn_wait,bench_fwd_descriptors,2400
rpm_slice_learn_wait,bench_fwd_per_cycle,1
rpm_slice_learn_wait,bench_fwd_stall_cycles,0
rpm_slice_learn_wait,bench_hot_cycles,1500
rpm_slice_learn_wait,bench_hot_fwd_descriptors,282
rpm_slice_learn_wait,bench_hot_fwd_per_cycle,0.188
rpm_slice_learn_wait,bench_hot_fwd_stall_cycles,1217
rpm_slice_learn_wait,bench_hot_rev_descriptors,1375
rpm_slice_learn_wait,bench_hot_rev_per_cycle,0.916667
rpm_slice_learn_wait,bench_hot_rev_stall_cycles,125
rpm_slice_learn_wait,bench_rev_descriptors,2400
rpm_slice_learn_wait,bench_rev_latency_max,10
rpm_slice_learn_wait,bench_rev_per_cycle,1
rpm_slice_learn_wait,bench_rev_stall_cycles,0
rpm_slice_learn_wait,cell_area_um2,2375.26
rpm_slice_learn_wait,core_area_um2,14263.8
rpm_slice_learn_wait,die_area_um2,14263.8
rpm_slice_learn_wait,excepted_endpoints,0
rpm_slice_learn_wait,exceptions,4
rpm_slice_learn_wait,hold_slack_ns,0.0095
rpm_slice_learn_wait,period_ns,0.889
rpm_slice_learn_wait,power_mw,51.5422
rpm_slice_learn_wait,setup_slack_ns,0.043346
rpm_slice_learn_wait,synth_cells,12304
rpm_slice_learn_wait,timed_endpoints,13174
rpm_slice_learn_wait,wire_length_um,195963
rpm_slice_r17,bench_cycles,2400
rpm_slice_r17,bench_fwd_descriptors,2400
rpm_slice_r17,bench_fwd_per_cycle,1
rpm_slice_r17,bench_fwd_stall_cycles,0
rpm_slice_r17,bench_hot_cycles,1500
rpm_slice_r17,bench_hot_fwd_descriptors,282
rpm_slice_r17,bench_hot_fwd_per_cycle,0.188
rpm_slice_r17,bench_hot_fwd_stall_cycles,1217
rpm_slice_r17,bench_hot_rev_descriptors,1375
rpm_slice_r17,bench_hot_rev_per_cycle,0.916667
rpm_slice_r17,bench_hot_rev_stall_cycles,125
rpm_slice_r17,bench_rev_descriptors,2400
rpm_slice_r17,bench_rev_latency_max,10
rpm_slice_r17,bench_rev_per_cycle,1
rpm_slice_r17,bench_rev_stall_cycles,0
rpm_slice_r17,cell_area_um2,2398.53
rpm_slice_r17,core_area_um2,14184.7
rpm_slice_r17,die_area_um2,14263.8
rpm_slice_r17,excepted_endpoints,0
rpm_slice_r17,exceptions,4
rpm_slice_r17,hold_slack_ns,0.009702
rpm_slice_r17,period_ns,0.889
rpm_slice_r17,power_mw,51.5341
rpm_slice_r17,setup_slack_ns,0.044278
rpm_slice_r17,synth_cells,12304
rpm_slice_r17,timed_endpoints,13170
rpm_slice_r17,wire_length_um,196257
rpm_slice_r17_1200,bench_cycles,2400
rpm_slice_r17_1200,bench_fwd_descriptors,2400
rpm_slice_r17_1200,bench_fwd_per_cycle,1
rpm_slice_r17_1200,bench_fwd_stall_cycles,0
rpm_slice_r17_1200,bench_hot_cycles,1500
rpm_slice_r17_1200,bench_hot_fwd_descriptors,282
rpm_slice_r17_1200,bench_hot_fwd_per_cycle,0.188
rpm_slice_r17_1200,bench_hot_fwd_stall_cycles,1217
rpm_slice_r17_1200,bench_hot_rev_descriptors,1375
rpm_slice_r17_1200,bench_hot_rev_per_cycle,0.916667
rpm_slice_r17_1200,bench_hot_rev_stall_cycles,125
rpm_slice_r17_1200,bench_rev_descriptors,2400
rpm_slice_r17_1200,bench_rev_latency_max,10
rpm_slice_r17_1200,bench_rev_per_cycle,1
rpm_slice_r17_1200,bench_rev_stall_cycles,0
rpm_slice_r17_1200,cell_area_um2,2443.94
rpm_slice_r17_1200,core_area_um2,14184.7
rpm_slice_r17_1200,die_area_um2,14263.8
rpm_slice_r17_1200,excepted_endpoints,0
rpm_slice_r17_1200,exceptions,4
rpm_slice_r17_1200,hold_slack_ns,0.008752
rpm_slice_r17_1200,period_ns,0.833
rpm_slice_r17_1200,power_mw,55.0986
rpm_slice_r17_1200,setup_slack_ns,0.034715
rpm_slice_r17_1200,synth_cells,12386
rpm_slice_r17_1200,timed_endpoints,13170
rpm_slice_r17_1200,wire_length_um,203970
rpm_slice_r18,bench_cycles,2400
rpm_slice_r18,bench_fwd_descriptors,2400
rpm_slice_r18,bench_fwd_per_cycle,1
rpm_slice_r18,bench_fwd_stall_cycles,0
rpm_slice_r18,bench_hot_cycles,1500
rpm_slice_r18,bench_hot_fwd_descriptors,282
rpm_slice_r18,bench_hot_fwd_per_cycle,0.188
rpm_slice_r18,bench_hot_fwd_stall_cycles,1217
rpm_slice_r18,bench_hot_rev_descriptors,1375
rpm_slice_r18,bench_hot_rev_per_cycle,0.916667
rpm_slice_r18,bench_hot_rev_stall_cycles,125
rpm_slice_r18,bench_rev_descriptors,2400
rpm_slice_r18,bench_rev_latency_max,10
rpm_slice_r18,bench_rev_per_cycle,1
rpm_slice_r18,bench_rev_stall_cycles,0
rpm_slice_r18,cell_area_um2,2373.08
rpm_slice_r18,core_area_um2,14184.7
rpm_slice_r18,die_area_um2,14263.8
rpm_slice_r18,excepted_endpoints,0
rpm_slice_r18,exceptions,4
rpm_slice_r18,hold_slack_ns,0.008493
rpm_slice_r18,period_ns,0.889
rpm_slice_r18,power_mw,51.7386
rpm_slice_r18,setup_slack_ns,0.050549
rpm_slice_r18,synth_cells,12304
rpm_slice_r18,timed_endpoints,13170
rpm_slice_r18,wire_length_um,194016
rpm_slice_r18_1200,bench_cycles,2400
rpm_slice_r18_1200,bench_fwd_descriptors,2400
rpm_slice_r18_1200,bench_fwd_per_cycle,1
rpm_slice_r18_1200,bench_fwd_stall_cycles,0
rpm_slice_r18_1200,bench_hot_cycles,1500
rpm_slice_r18_1200,bench_hot_fwd_descriptors,282
rpm_slice_r18_1200,bench_hot_fwd_per_cycle,0.188
rpm_slice_r18_1200,bench_hot_fwd_stall_cycles,1217
rpm_slice_r18_1200,bench_hot_rev_descriptors,1375
rpm_slice_r18_1200,bench_hot_rev_per_cycle,0.916667
rpm_slice_r18_1200,bench_hot_rev_stall_cycles,125
rpm_slice_r18_1200,bench_rev_descriptors,2400
rpm_slice_r18_1200,bench_rev_latency_max,10
rpm_slice_r18_1200,bench_rev_per_cycle,1
rpm_slice_r18_1200,bench_rev_stall_cycles,0
rpm_slice_r18_1200,cell_area_um2,2394.84
rpm_slice_r18_1200,core_area_um2,14184.7
rpm_slice_r18_1200,die_area_um2,14263.8
rpm_slice_r18_1200,excepted_endpoints,0
rpm_slice_r18_1200,exceptions,4
rpm_slice_r18_1200,hold_slack_ns,0.009474
rpm_slice_r18_1200,period_ns,0.833
rpm_slice_r18_1200,power_mw,55.3266
rpm_slice_r18_1200,setup_slack_ns,0.022249
rpm_slice_r18_1200,synth_cells,12386
rpm_slice_r18_1200,timed_endpoints,13170
rpm_slice_r18_1200,wire_length_um,201640
rpm_slice_r19,bench_cycles,2400
rpm_slice_r19,bench_fwd_descriptors,2400
rpm_slice_r19,bench_fwd_per_cycle,1
rpm_slice_r19,bench_fwd_stall_cycles,0
rpm_slice_r19,bench_hot_cycles,1500
rpm_slice_r19,bench_hot_fwd_descriptors,282
rpm_slice_r19,bench_hot_fwd_per_cycle,0.188
rpm_slice_r19,bench_hot_fwd_stall_cycles,1217
rpm_slice_r19,bench_hot_rev_descriptors,1375
rpm_slice_r19,bench_hot_rev_per_cycle,0.916667
rpm_slice_r19,bench_hot_rev_stall_cycles,125
rpm_slice_r19,bench_rev_descriptors,2400
rpm_slice_r19,bench_rev_latency_max,10
rpm_slice_r19,bench_rev_per_cycle,1
rpm_slice_r19,bench_rev_stall_cycles,0
rpm_slice_r19,cell_area_um2,2373.08
rpm_slice_r19,core_area_um2,14184.7
rpm_slice_r19,die_area_um2,14263.8
rpm_slice_r19,excepted_endpoints,0
rpm_slice_r19,exceptions,4
rpm_slice_r19,hold_slack_ns,0.008493
rpm_slice_r19,period_ns,0.889
rpm_slice_r19,power_mw,51.7386
rpm_slice_r19,setup_slack_ns,0.050549
rpm_slice_r19,synth_cells,12304
rpm_slice_r19,timed_endpoints,13170
rpm_slice_r19,wire_length_um,194016
rpm_slice_r19_1200,bench_cycles,2400
rpm_slice_r19_1200,bench_fwd_descriptors,2400
rpm_slice_r19_1200,bench_fwd_per_cycle,1
rpm_slice_r19_1200,bench_fwd_stall_cycles,0
rpm_slice_r19_1200,bench_hot_cycles,1500
rpm_slice_r19_1200,bench_hot_fwd_descriptors,282
rpm_slice_r19_1200,bench_hot_fwd_per_cycle,0.188
rpm_slice_r19_1200,bench_hot_fwd_stall_cycles,1217
rpm_slice_r19_1200,bench_hot_rev_descriptors,1375
rpm_slice_r19_1200,bench_hot_rev_per_cycle,0.916667
rpm_slice_r19_1200,bench_hot_rev_stall_cycles,125
rpm_slice_r19_1200,bench_rev_descriptors,2400
rpm_slice_r19_1200,bench_rev_latency_max,10
rpm_slice_r19_1200,bench_rev_per_cycle,1
rpm_slice_r19_1200,bench_rev_stall_cycles,0
rpm_slice_r19_1200,cell_area_um2,2394.84
rpm_slice_r19_1200,core_area_um2,14184.7
rpm_slice_r19_1200,die_area_um2,14263.8
rpm_slice_r19_1200,excepted_endpoints,0
rpm_slice_r19_1200,exceptions,4
rpm_slice_r19_1200,hold_slack_ns,0.009474
rpm_slice_r19_1200,period_ns,0.833
rpm_slice_r19_1200,power_mw,55.3266
rpm_slice_r19_1200,setup_slack_ns,0.022249
rpm_slice_r19_1200,synth_cells,12386
rpm_slice_r19_1200,timed_endpoints,13170
rpm_slice_r19_1200,wire_length_um,201640
rpm_slice_spares,bench_cycles,2400
rpm_slice_spares,bench_fwd_descriptors,2400
rpm_slice_spares,bench_fwd_per_cycle,1
rpm_slice_spares,bench_fwd_stall_cycles,0
rpm_slice_spares,bench_hot_cycles,1500
rpm_slice_spares,bench_hot_fwd_descriptors,282
rpm_slice_spares,bench_hot_fwd_per_cycle,0.188
rpm_slice_spares,bench_hot_fwd_stall_cycles,1217
rpm_slice_spares,bench_hot_rev_descriptors,1375
rpm_slice_spares,bench_hot_rev_per_cycle,0.916667
rpm_slice_spares,bench_hot_rev_stall_cycles,125
rpm_slice_spares,bench_rev_descriptors,2400
rpm_slice_spares,bench_rev_latency_max,10
rpm_slice_spares,bench_rev_per_cycle,1
rpm_slice_spares,bench_rev_stall_cycles,0
rpm_slice_spares,cell_area_um2,2404.13
rpm_slice_spares,core_area_um2,14263.8
rpm_slice_spares,die_area_um2,14263.8
rpm_slice_spares,excepted_endpoints,0
rpm_slice_spares,exceptions,4
rpm_slice_spares,hold_slack_ns,0.009828
rpm_slice_spares,period_ns,0.889
rpm_slice_spares,power_mw,51.5428
rpm_slice_spares,setup_slack_ns,0.043345
rpm_slice_spares,synth_cells,12304
rpm_slice_spares,timed_endpoints,13174
rpm_slice_spares,wire_length_um,196121
