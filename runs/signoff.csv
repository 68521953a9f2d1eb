name,figure,value
dupion_pdu,bench_header_latency_cycles,9
dupion_pdu,bench_packets_per_cycle,1
dupion_pdu,bench_release_latency_cycles,4
dupion_pdu,cell_area_um2,7067.31
dupion_pdu,core_area_um2,121584
dupion_pdu,die_area_um2,123101
dupion_pdu,excepted_endpoints,8
dupion_pdu,exceptions,6
dupion_pdu,hold_slack_ns,0.010488
dupion_pdu,max_delays_ns,1.764
dupion_pdu,period_ns,1.17647
dupion_pdu,power_mw,229.967
dupion_pdu,setup_slack_ns,0.04193
dupion_pdu,synth_cells,38661
dupion_pdu,timed_endpoints,53584
dupion_pdu,wire_length_um,642424
dupion_pdu_eco,bench_header_latency_cycles,9
dupion_pdu_eco,bench_packets_per_cycle,1
dupion_pdu_eco,bench_release_latency_cycles,4
dupion_pdu_eco,cell_area_um2,7135.8
dupion_pdu_eco,core_area_um2,121584
dupion_pdu_eco,die_area_um2,123101
dupion_pdu_eco,excepted_endpoints,8
dupion_pdu_eco,exceptions,6
dupion_pdu_eco,hold_slack_ns,0.010702
dupion_pdu_eco,max_delays_ns,1.764
dupion_pdu_eco,period_ns,1.17647
dupion_pdu_eco,power_mw,231.609
dupion_pdu_eco,setup_slack_ns,0.035793
dupion_pdu_eco,synth_cells,38661
dupion_pdu_eco,timed_endpoints,53584
dupion_pdu_eco,wire_length_um,642349
dupion_pdu_spare,bench_header_latency_cycles,9
dupion_pdu_spare,bench_packets_per_cycle,1
dupion_pdu_spare,bench_release_latency_cycles,4
dupion_pdu_spare,cell_area_um2,7196.69
dupion_pdu_spare,core_area_um2,121584
dupion_pdu_spare,die_area_um2,123101
dupion_pdu_spare,excepted_endpoints,8
dupion_pdu_spare,exceptions,6
dupion_pdu_spare,hold_slack_ns,0.010546
dupion_pdu_spare,max_delays_ns,1.764
dupion_pdu_spare,period_ns,1.17647
dupion_pdu_spare,power_mw,231.618
dupion_pdu_spare,setup_slack_ns,0.035069
dupion_pdu_spare,synth_cells,38661
dupion_pdu_spare,timed_endpoints,53584
dupion_pdu_spare,wire_length_um,642827
pdu_group,bench_header_latency_cycles,9
pdu_group,bench_packets_per_cycle,1
pdu_group,bench_release_latency_cycles,4
pdu_group,cell_area_um2,3984.42
pdu_group,core_area_um2,20722.5
pdu_group,die_area_um2,21366.1
pdu_group,excepted_endpoints,0
pdu_group,exceptions,2
pdu_group,hold_slack_ns,0.00684
pdu_group,period_ns,1.17647
pdu_group,power_mw,44.8762
pdu_group,setup_slack_ns,0.015477
pdu_group,synth_cells,21311
pdu_group,timed_endpoints,29240
pdu_group,wire_length_um,327643
pdu_group_eco,bench_header_latency_cycles,9
pdu_group_eco,bench_packets_per_cycle,1
pdu_group_eco,bench_release_latency_cycles,4
pdu_group_eco,cell_area_um2,4008.07
pdu_group_eco,core_area_um2,20722.5
pdu_group_eco,die_area_um2,21366.1
pdu_group_eco,excepted_endpoints,0
pdu_group_eco,exceptions,2
pdu_group_eco,hold_slack_ns,0.005332
pdu_group_eco,period_ns,1.17647
pdu_group_eco,power_mw,45.1335
pdu_group_eco,setup_slack_ns,0.011622
pdu_group_eco,synth_cells,21311
pdu_group_eco,timed_endpoints,29240
pdu_group_eco,wire_length_um,326892
pdu_group_spare,bench_header_latency_cycles,9
pdu_group_spare,bench_packets_per_cycle,1
pdu_group_spare,bench_release_latency_cycles,4
pdu_group_spare,cell_area_um2,4035.36
pdu_group_spare,core_area_um2,20722.5
pdu_group_spare,die_area_um2,21366.1
pdu_group_spare,excepted_endpoints,0
pdu_group_spare,exceptions,2
pdu_group_spare,hold_slack_ns,0.005503
pdu_group_spare,period_ns,1.17647
pdu_group_spare,power_mw,45.1351
pdu_group_spare,setup_slack_ns,0.011524
pdu_group_spare,synth_cells,21311
pdu_group_spare,timed_endpoints,29240
pdu_group_spare,wire_length_um,327116
