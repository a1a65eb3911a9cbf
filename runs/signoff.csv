name,figure,value
misima_sync,bench_conflict_freezes,0
misima_sync,bench_cycles_per_vector,12.1
misima_sync,bench_lanes,4
misima_sync,bench_steady_end_ns,13084.2
misima_sync,bench_steady_start_ns,1036.6
misima_sync,cell_area_um2,5914.19
misima_sync,core_area_um2,15459.5
misima_sync,die_area_um2,15459.5
misima_sync,excepted_endpoints,0
misima_sync,exceptions,2
misima_sync,hold_slack_ns,0.011292
misima_sync,period_ns,1.111
misima_sync,power_mw,33.3744
misima_sync,setup_slack_ns,0.005088
misima_sync,synth_cells,39937
misima_sync,throughput_msps,297.55
misima_sync,timed_endpoints,23682
misima_sync,wire_length_um,321385
misima_sync_1ghz,bench_conflict_freezes,0
misima_sync_1ghz,bench_cycles_per_vector,12.1
misima_sync_1ghz,bench_lanes,4
misima_sync_1ghz,bench_steady_end_ns,11777
misima_sync_1ghz,bench_steady_start_ns,933
misima_sync_1ghz,cell_area_um2,5938.29
misima_sync_1ghz,core_area_um2,15459.5
misima_sync_1ghz,die_area_um2,15459.5
misima_sync_1ghz,excepted_endpoints,0
misima_sync_1ghz,exceptions,2
misima_sync_1ghz,hold_slack_ns,0.014609
misima_sync_1ghz,period_ns,1
misima_sync_1ghz,power_mw,36.8017
misima_sync_1ghz,setup_slack_ns,0.004743
misima_sync_1ghz,synth_cells,41099
misima_sync_1ghz,throughput_msps,330.579
misima_sync_1ghz,timed_endpoints,23686
misima_sync_1ghz,wire_length_um,326262
misima_sync_compact,bench_conflict_freezes,0
misima_sync_compact,bench_cycles_per_vector,12.1
misima_sync_compact,bench_lanes,4
misima_sync_compact,bench_steady_end_ns,13084.2
misima_sync_compact,bench_steady_start_ns,1036.6
misima_sync_compact,cell_area_um2,5915.51
misima_sync_compact,core_area_um2,12345.2
misima_sync_compact,die_area_um2,12345.2
misima_sync_compact,excepted_endpoints,0
misima_sync_compact,exceptions,2
misima_sync_compact,hold_slack_ns,0.013612
misima_sync_compact,period_ns,1.111
misima_sync_compact,power_mw,33.1537
misima_sync_compact,setup_slack_ns,0.005214
misima_sync_compact,synth_cells,39833
misima_sync_compact,throughput_msps,297.55
misima_sync_compact,timed_endpoints,23686
misima_sync_compact,wire_length_um,311278
misima_sync_eco1,bench_conflict_freezes,0
misima_sync_eco1,bench_cycles_per_vector,12.1
misima_sync_eco1,bench_lanes,4
misima_sync_eco1,bench_steady_end_ns,13084.2
misima_sync_eco1,bench_steady_start_ns,1036.6
misima_sync_eco1,cell_area_um2,5914.19
misima_sync_eco1,core_area_um2,15459.5
misima_sync_eco1,die_area_um2,15459.5
misima_sync_eco1,excepted_endpoints,0
misima_sync_eco1,exceptions,2
misima_sync_eco1,hold_slack_ns,0.011292
misima_sync_eco1,period_ns,1.111
misima_sync_eco1,power_mw,33.3745
misima_sync_eco1,setup_slack_ns,0.005088
misima_sync_eco1,synth_cells,39833
misima_sync_eco1,throughput_msps,297.55
misima_sync_eco1,timed_endpoints,23686
misima_sync_eco1,wire_length_um,321417
misima_sync_lanes2,bench_conflict_freezes,0
misima_sync_lanes2,bench_cycles_per_vector,12.08
misima_sync_lanes2,bench_lanes,2
misima_sync_lanes2,bench_steady_end_ns,26860.6
misima_sync_lanes2,bench_steady_start_ns,1089.9
misima_sync_lanes2,cell_area_um2,3460.43
misima_sync_lanes2,core_area_um2,9069.93
misima_sync_lanes2,die_area_um2,9069.93
misima_sync_lanes2,excepted_endpoints,0
misima_sync_lanes2,exceptions,2
misima_sync_lanes2,hold_slack_ns,0.014054
misima_sync_lanes2,period_ns,1.111
misima_sync_lanes2,power_mw,24.1912
misima_sync_lanes2,setup_slack_ns,0.005032
misima_sync_lanes2,synth_cells,22532
misima_sync_lanes2,throughput_msps,149.022
misima_sync_lanes2,timed_endpoints,15180
misima_sync_lanes2,wire_length_um,169897
misima_sync_lp,bench_conflict_freezes,0
misima_sync_lp,bench_cycles_per_vector,12.1
misima_sync_lp,bench_lanes,4
misima_sync_lp,bench_steady_end_ns,13084.2
misima_sync_lp,bench_steady_start_ns,1036.6
misima_sync_lp,cell_area_um2,5905.88
misima_sync_lp,core_area_um2,15459.5
misima_sync_lp,die_area_um2,15459.5
misima_sync_lp,excepted_endpoints,0
misima_sync_lp,exceptions,2
misima_sync_lp,hold_slack_ns,0.014746
misima_sync_lp,period_ns,1.111
misima_sync_lp,power_mw,24.7099
misima_sync_lp,setup_slack_ns,0.005074
misima_sync_lp,synth_cells,40543
misima_sync_lp,throughput_msps,297.55
misima_sync_lp,timed_endpoints,23302
misima_sync_lp,wire_length_um,331909
misima_sync_lp_listen,bench_conflict_freezes,0
misima_sync_lp_listen,bench_cycles_per_vector,12.1
misima_sync_lp_listen,bench_lanes,4
misima_sync_lp_listen,bench_steady_end_ns,13084.2
misima_sync_lp_listen,bench_steady_start_ns,1036.6
misima_sync_lp_listen,cell_area_um2,5905.88
misima_sync_lp_listen,core_area_um2,15459.5
misima_sync_lp_listen,die_area_um2,15459.5
misima_sync_lp_listen,excepted_endpoints,0
misima_sync_lp_listen,exceptions,2
misima_sync_lp_listen,hold_slack_ns,0.014746
misima_sync_lp_listen,period_ns,1.111
misima_sync_lp_listen,power_mw,15.4066
misima_sync_lp_listen,setup_slack_ns,0.005074
misima_sync_lp_listen,synth_cells,40543
misima_sync_lp_listen,throughput_msps,297.55
misima_sync_lp_listen,timed_endpoints,23302
misima_sync_lp_listen,wire_length_um,331909
