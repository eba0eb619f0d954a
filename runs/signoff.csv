name,figure,value
fairmont_sar,bench_broken_cell_beside_mask_latency_cycles,9
fairmont_sar,bench_cycles,23022
fairmont_sar,bench_egress_latency_cycles,9
fairmont_sar,bench_lone_broken_group_transit_cycles,44
fairmont_sar,bench_pause_alone_cycles,352
fairmont_sar,bench_rx_cells_per_kcycle,1000
fairmont_sar,bench_silent_plane_gap_cycles_at_timeout_192,191
fairmont_sar,bench_silent_plane_gap_cycles_at_timeout_72,71
fairmont_sar,bench_silent_plane_rx_cells_per_kcycle,1000
fairmont_sar,bench_silent_plane_wait_cycles_at_timeout_65535,65583
fairmont_sar,bench_skew_116ns_rx_cells_per_kcycle,888
fairmont_sar,bench_skew_full_rate_cycles,111
fairmont_sar,bench_skew_full_rate_rx_cells_per_kcycle,1000
fairmont_sar,bench_sparse_worst_transit_cycles,71
fairmont_sar,bench_tx_cells_per_kcycle,1000
fairmont_sar,bench_tx_planes_peer_down_tx_cells_per_kcycle,1000
fairmont_sar,cell_area_um2,14377.7
fairmont_sar,core_area_um2,66236.9
fairmont_sar,die_area_um2,69051.5
fairmont_sar,excepted_endpoints,168
fairmont_sar,exceptions,15
fairmont_sar,hold_slack_ns,0.012209
fairmont_sar,max_delays_ns,0.8
fairmont_sar,period_ns,0.909
fairmont_sar,power_mw,174.89
fairmont_sar,setup_slack_ns,0.038925
fairmont_sar,synth_cells,69150
fairmont_sar,timed_endpoints,89405
fairmont_sar,wire_length_um,1.43818e+06
fairmont_sar_1100,bench_broken_cell_beside_mask_latency_cycles,9
fairmont_sar_1100,bench_cycles,23022
fairmont_sar_1100,bench_egress_latency_cycles,9
fairmont_sar_1100,bench_lone_broken_group_transit_cycles,44
fairmont_sar_1100,bench_pause_alone_cycles,352
fairmont_sar_1100,bench_rx_cells_per_kcycle,1000
fairmont_sar_1100,bench_silent_plane_gap_cycles_at_timeout_192,191
fairmont_sar_1100,bench_silent_plane_gap_cycles_at_timeout_72,71
fairmont_sar_1100,bench_silent_plane_rx_cells_per_kcycle,1000
fairmont_sar_1100,bench_silent_plane_wait_cycles_at_timeout_65535,65583
fairmont_sar_1100,bench_skew_116ns_rx_cells_per_kcycle,888
fairmont_sar_1100,bench_skew_full_rate_cycles,111
fairmont_sar_1100,bench_skew_full_rate_rx_cells_per_kcycle,1000
fairmont_sar_1100,bench_sparse_worst_transit_cycles,71
fairmont_sar_1100,bench_tx_cells_per_kcycle,1000
fairmont_sar_1100,bench_tx_planes_peer_down_tx_cells_per_kcycle,1000
fairmont_sar_1100,cell_area_um2,14665.8
fairmont_sar_1100,core_area_um2,66236.9
fairmont_sar_1100,die_area_um2,69051.5
fairmont_sar_1100,excepted_endpoints,168
fairmont_sar_1100,exceptions,15
fairmont_sar_1100,hold_slack_ns,0.009163
fairmont_sar_1100,max_delays_ns,0.8
fairmont_sar_1100,period_ns,0.909
fairmont_sar_1100,power_mw,176.683
fairmont_sar_1100,setup_slack_ns,0.025857
fairmont_sar_1100,synth_cells,69961
fairmont_sar_1100,timed_endpoints,90021
fairmont_sar_1100,wire_length_um,1.50479e+06
fairmont_sar_1200,bench_broken_cell_beside_mask_latency_cycles,9
fairmont_sar_1200,bench_cycles,23022
fairmont_sar_1200,bench_egress_latency_cycles,9
fairmont_sar_1200,bench_lone_broken_group_transit_cycles,44
fairmont_sar_1200,bench_pause_alone_cycles,352
fairmont_sar_1200,bench_rx_cells_per_kcycle,1000
fairmont_sar_1200,bench_silent_plane_gap_cycles_at_timeout_192,191
fairmont_sar_1200,bench_silent_plane_gap_cycles_at_timeout_72,71
fairmont_sar_1200,bench_silent_plane_rx_cells_per_kcycle,1000
fairmont_sar_1200,bench_silent_plane_wait_cycles_at_timeout_65535,65583
fairmont_sar_1200,bench_skew_116ns_rx_cells_per_kcycle,888
fairmont_sar_1200,bench_skew_full_rate_cycles,111
fairmont_sar_1200,bench_skew_full_rate_rx_cells_per_kcycle,1000
fairmont_sar_1200,bench_sparse_worst_transit_cycles,71
fairmont_sar_1200,bench_tx_cells_per_kcycle,1000
fairmont_sar_1200,bench_tx_planes_peer_down_tx_cells_per_kcycle,1000
fairmont_sar_1200,cell_area_um2,14447.7
fairmont_sar_1200,core_area_um2,66236.9
fairmont_sar_1200,die_area_um2,69051.5
fairmont_sar_1200,excepted_endpoints,168
fairmont_sar_1200,exceptions,15
fairmont_sar_1200,hold_slack_ns,0.001962
fairmont_sar_1200,max_delays_ns,0.733
fairmont_sar_1200,period_ns,0.833
fairmont_sar_1200,power_mw,193.31
fairmont_sar_1200,setup_slack_ns,0.029177
fairmont_sar_1200,synth_cells,70365
fairmont_sar_1200,timed_endpoints,90021
fairmont_sar_1200,wire_length_um,1.45513e+06
fairmont_sar_rev2,bench_broken_cell_beside_mask_latency_cycles,9
fairmont_sar_rev2,bench_cycles,23022
fairmont_sar_rev2,bench_egress_latency_cycles,9
fairmont_sar_rev2,bench_lone_broken_group_transit_cycles,44
fairmont_sar_rev2,bench_pause_alone_cycles,352
fairmont_sar_rev2,bench_rx_cells_per_kcycle,1000
fairmont_sar_rev2,bench_silent_plane_gap_cycles_at_timeout_192,191
fairmont_sar_rev2,bench_silent_plane_gap_cycles_at_timeout_72,71
fairmont_sar_rev2,bench_silent_plane_rx_cells_per_kcycle,1000
fairmont_sar_rev2,bench_silent_plane_wait_cycles_at_timeout_65535,65583
fairmont_sar_rev2,bench_skew_116ns_rx_cells_per_kcycle,888
fairmont_sar_rev2,bench_skew_full_rate_cycles,111
fairmont_sar_rev2,bench_skew_full_rate_rx_cells_per_kcycle,1000
fairmont_sar_rev2,bench_sparse_worst_transit_cycles,71
fairmont_sar_rev2,bench_tx_cells_per_kcycle,1000
fairmont_sar_rev2,bench_tx_planes_peer_down_tx_cells_per_kcycle,1000
fairmont_sar_rev2,cell_area_um2,14441.2
fairmont_sar_rev2,core_area_um2,66236.9
fairmont_sar_rev2,die_area_um2,69051.5
fairmont_sar_rev2,excepted_endpoints,168
fairmont_sar_rev2,exceptions,15
fairmont_sar_rev2,hold_slack_ns,0.012127
fairmont_sar_rev2,max_delays_ns,0.8
fairmont_sar_rev2,period_ns,0.909
fairmont_sar_rev2,power_mw,174.896
fairmont_sar_rev2,setup_slack_ns,0.031976
fairmont_sar_rev2,synth_cells,69335
fairmont_sar_rev2,timed_endpoints,89405
fairmont_sar_rev2,wire_length_um,1.44198e+06
