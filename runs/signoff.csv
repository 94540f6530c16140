name,figure,value
mortirolo_bpc,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc,bench_cycles_per_coefficient,4.916
mortirolo_bpc,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc,cell_area_um2,1.61828e+06
mortirolo_bpc,core_area_um2,4.21629e+06
mortirolo_bpc,die_area_um2,4.36179e+06
mortirolo_bpc,excepted_endpoints,13274
mortirolo_bpc,exceptions,19
mortirolo_bpc,hold_slack_ns,0.077218
mortirolo_bpc,max_delays_ns,6.667
mortirolo_bpc,period_ns,6.667
mortirolo_bpc,power_mw,74.5508
mortirolo_bpc,setup_slack_ns,0.274152
mortirolo_bpc,synth_cells,80042
mortirolo_bpc,timed_endpoints,131101
mortirolo_bpc,wire_length_um,4.93303e+06
mortirolo_bpc_compact,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc_compact,bench_cycles_per_coefficient,4.916
mortirolo_bpc_compact,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc_compact,cell_area_um2,1.61654e+06
mortirolo_bpc_compact,core_area_um2,3.4486e+06
mortirolo_bpc_compact,die_area_um2,3.58034e+06
mortirolo_bpc_compact,die_aspect,3.00016
mortirolo_bpc_compact,excepted_endpoints,13274
mortirolo_bpc_compact,exceptions,19
mortirolo_bpc_compact,hold_slack_ns,0.086611
mortirolo_bpc_compact,max_delays_ns,6.667
mortirolo_bpc_compact,period_ns,6.667
mortirolo_bpc_compact,power_mw,76.3626
mortirolo_bpc_compact,setup_slack_ns,0.320079
mortirolo_bpc_compact,synth_cells,80042
mortirolo_bpc_compact,timed_endpoints,131101
mortirolo_bpc_compact,wire_length_um,4.70245e+06
mortirolo_bpc_compact_respin,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc_compact_respin,bench_cycles_per_coefficient,4.916
mortirolo_bpc_compact_respin,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc_compact_respin,cell_area_um2,1.61654e+06
mortirolo_bpc_compact_respin,core_area_um2,3.4486e+06
mortirolo_bpc_compact_respin,die_area_um2,3.58034e+06
mortirolo_bpc_compact_respin,die_aspect,3.00016
mortirolo_bpc_compact_respin,excepted_endpoints,13283
mortirolo_bpc_compact_respin,exceptions,19
mortirolo_bpc_compact_respin,hold_slack_ns,0.086615
mortirolo_bpc_compact_respin,max_delays_ns,6.667
mortirolo_bpc_compact_respin,period_ns,6.667
mortirolo_bpc_compact_respin,power_mw,76.3512
mortirolo_bpc_compact_respin,setup_slack_ns,0.320079
mortirolo_bpc_compact_respin,synth_cells,80238
mortirolo_bpc_compact_respin,timed_endpoints,131125
mortirolo_bpc_compact_respin,wire_length_um,4.70982e+06
mortirolo_bpc_respin,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc_respin,bench_cycles_per_coefficient,4.916
mortirolo_bpc_respin,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc_respin,cell_area_um2,1.61828e+06
mortirolo_bpc_respin,core_area_um2,4.21629e+06
mortirolo_bpc_respin,die_area_um2,4.36179e+06
mortirolo_bpc_respin,excepted_endpoints,13283
mortirolo_bpc_respin,exceptions,19
mortirolo_bpc_respin,hold_slack_ns,0.077224
mortirolo_bpc_respin,max_delays_ns,6.667
mortirolo_bpc_respin,period_ns,6.667
mortirolo_bpc_respin,power_mw,74.5416
mortirolo_bpc_respin,setup_slack_ns,0.271613
mortirolo_bpc_respin,synth_cells,80238
mortirolo_bpc_respin,timed_endpoints,131125
mortirolo_bpc_respin,wire_length_um,4.94183e+06
mortirolo_bpc_respin2,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc_respin2,bench_cycles_per_coefficient,4.916
mortirolo_bpc_respin2,bench_cycles_per_coefficient_three_lanes,5.123
mortirolo_bpc_respin2,bench_cycles_per_coefficient_two_lanes,7.67
mortirolo_bpc_respin2,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc_respin2,bench_two_lane_rate_ratio,1.4971
mortirolo_bpc_respin2,cell_area_um2,1.61828e+06
mortirolo_bpc_respin2,core_area_um2,4.21629e+06
mortirolo_bpc_respin2,die_area_um2,4.36179e+06
mortirolo_bpc_respin2,excepted_endpoints,13308
mortirolo_bpc_respin2,exceptions,19
mortirolo_bpc_respin2,hold_slack_ns,0.076861
mortirolo_bpc_respin2,max_delays_ns,6.667
mortirolo_bpc_respin2,period_ns,6.667
mortirolo_bpc_respin2,power_mw,74.554
mortirolo_bpc_respin2,setup_slack_ns,0.272181
mortirolo_bpc_respin2,synth_cells,80016
mortirolo_bpc_respin2,timed_endpoints,131189
mortirolo_bpc_respin2,wire_length_um,4.9557e+06
