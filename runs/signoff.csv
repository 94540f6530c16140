name,figure,value
mortirolo_bpc,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc,bench_cycles_per_coefficient,4.916
mortirolo_bpc,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc,cell_area_um2,1.61161e+06
mortirolo_bpc,core_area_um2,4.21629e+06
mortirolo_bpc,die_area_um2,4.36179e+06
mortirolo_bpc,excepted_endpoints,13278
mortirolo_bpc,exceptions,19
mortirolo_bpc,hold_slack_ns,0.085922
mortirolo_bpc,max_delays_ns,6.667
mortirolo_bpc,period_ns,6.667
mortirolo_bpc,power_mw,75.0683
mortirolo_bpc,setup_slack_ns,0.258802
mortirolo_bpc,synth_cells,80047
mortirolo_bpc,timed_endpoints,131138
mortirolo_bpc,wire_length_um,4.90648e+06
mortirolo_bpc_compact,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc_compact,bench_cycles_per_coefficient,4.916
mortirolo_bpc_compact,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc_compact,cell_area_um2,1.61405e+06
mortirolo_bpc_compact,core_area_um2,3.4486e+06
mortirolo_bpc_compact,die_area_um2,3.58034e+06
mortirolo_bpc_compact,die_aspect,3.00016
mortirolo_bpc_compact,excepted_endpoints,13278
mortirolo_bpc_compact,exceptions,19
mortirolo_bpc_compact,hold_slack_ns,0.086817
mortirolo_bpc_compact,max_delays_ns,6.667
mortirolo_bpc_compact,period_ns,6.667
mortirolo_bpc_compact,power_mw,76.1742
mortirolo_bpc_compact,setup_slack_ns,0.353329
mortirolo_bpc_compact,synth_cells,80047
mortirolo_bpc_compact,timed_endpoints,131138
mortirolo_bpc_compact,wire_length_um,4.63889e+06
mortirolo_bpc_compact_respin,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc_compact_respin,bench_cycles_per_coefficient,4.916
mortirolo_bpc_compact_respin,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc_compact_respin,cell_area_um2,1.61405e+06
mortirolo_bpc_compact_respin,core_area_um2,3.4486e+06
mortirolo_bpc_compact_respin,die_area_um2,3.58034e+06
mortirolo_bpc_compact_respin,die_aspect,3.00016
mortirolo_bpc_compact_respin,excepted_endpoints,13287
mortirolo_bpc_compact_respin,exceptions,19
mortirolo_bpc_compact_respin,hold_slack_ns,0.050746
mortirolo_bpc_compact_respin,max_delays_ns,6.667
mortirolo_bpc_compact_respin,period_ns,6.667
mortirolo_bpc_compact_respin,power_mw,76.1634
mortirolo_bpc_compact_respin,setup_slack_ns,0.254419
mortirolo_bpc_compact_respin,synth_cells,80042
mortirolo_bpc_compact_respin,timed_endpoints,131162
mortirolo_bpc_compact_respin,wire_length_um,4.64754e+06
mortirolo_bpc_respin,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc_respin,bench_cycles_per_coefficient,4.916
mortirolo_bpc_respin,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc_respin,cell_area_um2,1.61161e+06
mortirolo_bpc_respin,core_area_um2,4.21629e+06
mortirolo_bpc_respin,die_area_um2,4.36179e+06
mortirolo_bpc_respin,excepted_endpoints,13287
mortirolo_bpc_respin,exceptions,19
mortirolo_bpc_respin,hold_slack_ns,0.085795
mortirolo_bpc_respin,max_delays_ns,6.667
mortirolo_bpc_respin,period_ns,6.667
mortirolo_bpc_respin,power_mw,75.0593
mortirolo_bpc_respin,setup_slack_ns,0.256122
mortirolo_bpc_respin,synth_cells,80042
mortirolo_bpc_respin,timed_endpoints,131162
mortirolo_bpc_respin,wire_length_um,4.91703e+06
mortirolo_bpc_respin2,bench_coded_planes_per_coefficient,21.781
mortirolo_bpc_respin2,bench_cycles_per_coefficient,4.916
mortirolo_bpc_respin2,bench_cycles_per_coefficient_three_lanes,5.123
mortirolo_bpc_respin2,bench_cycles_per_coefficient_two_lanes,7.67
mortirolo_bpc_respin2,bench_mq_decisions_per_coefficient,14.302
mortirolo_bpc_respin2,bench_two_lane_rate_ratio,1.4971
mortirolo_bpc_respin2,cell_area_um2,1.61161e+06
mortirolo_bpc_respin2,core_area_um2,4.21629e+06
mortirolo_bpc_respin2,die_area_um2,4.36179e+06
mortirolo_bpc_respin2,excepted_endpoints,13312
mortirolo_bpc_respin2,exceptions,19
mortirolo_bpc_respin2,hold_slack_ns,0.085735
mortirolo_bpc_respin2,max_delays_ns,6.667
mortirolo_bpc_respin2,period_ns,6.667
mortirolo_bpc_respin2,power_mw,75.0692
mortirolo_bpc_respin2,setup_slack_ns,0.255768
mortirolo_bpc_respin2,synth_cells,79583
mortirolo_bpc_respin2,timed_endpoints,131226
mortirolo_bpc_respin2,wire_length_um,4.93289e+06
