name,figure,value
runnel_mbist,bench_pc_gbps,162
runnel_mbist,bench_pc_gbps_down,162
runnel_mbist,bench_pc_gbps_down_refresh_off,162
runnel_mbist,bench_pc_gbps_four_sids,162
runnel_mbist,bench_pc_gbps_pause,162
runnel_mbist,bench_pc_gbps_pause_0,162
runnel_mbist,bench_pc_gbps_pause_64_intervals,162
runnel_mbist,bench_pc_gbps_read_write,162
runnel_mbist,bench_pc_gbps_read_write_refresh_off,162
runnel_mbist,bench_pc_gbps_refi34,162
runnel_mbist,bench_pc_gbps_refi48,162
runnel_mbist,bench_pc_gbps_refresh_off,162
runnel_mbist,bench_pc_gbps_sid_fastest,162
runnel_mbist,bench_pc_gbps_spacing_20,162
runnel_mbist,bench_pc_gbps_spacing_63,158.69
runnel_mbist,bench_traffic_end_ns,139867
runnel_mbist,bench_traffic_start_ns,467.3
runnel_mbist,cell_area_um2,9687.65
runnel_mbist,core_area_um2,24080.1
runnel_mbist,die_area_um2,24796.7
runnel_mbist,excepted_endpoints,13380
runnel_mbist,exceptions,42
runnel_mbist,hold_slack_ns,0.005825
runnel_mbist,max_delays_ns,5.888
runnel_mbist,multicycles,-1
runnel_mbist,period_ns,0.888
runnel_mbist,power_mw,49.6539
runnel_mbist,setup_slack_ns,0.005437
runnel_mbist,synth_cells,49793
runnel_mbist,timed_endpoints,58400
runnel_mbist,wire_length_um,354342
runnel_mbist_1300,bench_pc_gbps,162
runnel_mbist_1300,bench_pc_gbps_down,162
runnel_mbist_1300,bench_pc_gbps_down_refresh_off,162
runnel_mbist_1300,bench_pc_gbps_four_sids,162
runnel_mbist_1300,bench_pc_gbps_pause,162
runnel_mbist_1300,bench_pc_gbps_pause_0,162
runnel_mbist_1300,bench_pc_gbps_pause_64_intervals,162
runnel_mbist_1300,bench_pc_gbps_read_write,162
runnel_mbist_1300,bench_pc_gbps_read_write_refresh_off,162
runnel_mbist_1300,bench_pc_gbps_refi34,162
runnel_mbist_1300,bench_pc_gbps_refi48,162
runnel_mbist_1300,bench_pc_gbps_refresh_off,162
runnel_mbist_1300,bench_pc_gbps_sid_fastest,162
runnel_mbist_1300,bench_pc_gbps_spacing_20,162
runnel_mbist_1300,bench_pc_gbps_spacing_63,160.1
runnel_mbist_1300,bench_traffic_end_ns,122427
runnel_mbist_1300,bench_traffic_start_ns,467.3
runnel_mbist_1300,cell_area_um2,9687.65
runnel_mbist_1300,core_area_um2,24080.1
runnel_mbist_1300,die_area_um2,24796.7
runnel_mbist_1300,excepted_endpoints,13380
runnel_mbist_1300,exceptions,42
runnel_mbist_1300,hold_slack_ns,0.005825
runnel_mbist_1300,max_delays_ns,5.769
runnel_mbist_1300,multicycles,-1
runnel_mbist_1300,pc_gbps_1300,187.2
runnel_mbist_1300,pc_gbps_down_1300,187.2
runnel_mbist_1300,pc_gbps_four_sids_1300,187.2
runnel_mbist_1300,pc_gbps_pause_1300,187.2
runnel_mbist_1300,pc_gbps_read_write_1300,187.2
runnel_mbist_1300,pc_gbps_refi34_1300,187.2
runnel_mbist_1300,pc_gbps_refi48_1300,187.2
runnel_mbist_1300,pc_gbps_sid_fastest_1300,187.2
runnel_mbist_1300,period_ns,0.769
runnel_mbist_1300,power_mw,57.1759
runnel_mbist_1300,setup_slack_ns,0.005437
runnel_mbist_1300,synth_cells,49793
runnel_mbist_1300,timed_endpoints,58400
runnel_mbist_1300,wire_length_um,354342
runnel_mbist_pause,bench_pc_gbps,162
runnel_mbist_pause,bench_pc_gbps_down,162
runnel_mbist_pause,bench_pc_gbps_down_refresh_off,162
runnel_mbist_pause,bench_pc_gbps_four_sids,162
runnel_mbist_pause,bench_pc_gbps_read_write,162
runnel_mbist_pause,bench_pc_gbps_read_write_refresh_off,162
runnel_mbist_pause,bench_pc_gbps_refi34,162
runnel_mbist_pause,bench_pc_gbps_refi48,162
runnel_mbist_pause,bench_pc_gbps_refresh_off,162
runnel_mbist_pause,bench_pc_gbps_sid_fastest,162
runnel_mbist_pause,bench_traffic_end_ns,139867
runnel_mbist_pause,bench_traffic_start_ns,467.3
runnel_mbist_pause,cell_area_um2,9905.77
runnel_mbist_pause,core_area_um2,24080.1
runnel_mbist_pause,die_area_um2,24796.7
runnel_mbist_pause,excepted_endpoints,13318
runnel_mbist_pause,exceptions,42
runnel_mbist_pause,hold_slack_ns,0.00499
runnel_mbist_pause,max_delays_ns,5.888
runnel_mbist_pause,multicycles,-1
runnel_mbist_pause,period_ns,0.888
runnel_mbist_pause,power_mw,50.2328
runnel_mbist_pause,setup_slack_ns,0.004873
runnel_mbist_pause,synth_cells,50817
runnel_mbist_pause,timed_endpoints,60549
runnel_mbist_pause,wire_length_um,362927
runnel_mbist_pause_1300,bench_pc_gbps,162
runnel_mbist_pause_1300,bench_pc_gbps_down,162
runnel_mbist_pause_1300,bench_pc_gbps_down_refresh_off,162
runnel_mbist_pause_1300,bench_pc_gbps_four_sids,162
runnel_mbist_pause_1300,bench_pc_gbps_read_write,162
runnel_mbist_pause_1300,bench_pc_gbps_read_write_refresh_off,162
runnel_mbist_pause_1300,bench_pc_gbps_refi34,162
runnel_mbist_pause_1300,bench_pc_gbps_refi48,162
runnel_mbist_pause_1300,bench_pc_gbps_refresh_off,162
runnel_mbist_pause_1300,bench_pc_gbps_sid_fastest,162
runnel_mbist_pause_1300,bench_traffic_end_ns,122427
runnel_mbist_pause_1300,bench_traffic_start_ns,467.3
runnel_mbist_pause_1300,cell_area_um2,9905.77
runnel_mbist_pause_1300,core_area_um2,24080.1
runnel_mbist_pause_1300,die_area_um2,24796.7
runnel_mbist_pause_1300,excepted_endpoints,13318
runnel_mbist_pause_1300,exceptions,42
runnel_mbist_pause_1300,hold_slack_ns,0.00499
runnel_mbist_pause_1300,max_delays_ns,5.769
runnel_mbist_pause_1300,multicycles,-1
runnel_mbist_pause_1300,pc_gbps_1300,187.2
runnel_mbist_pause_1300,pc_gbps_down_1300,187.2
runnel_mbist_pause_1300,pc_gbps_four_sids_1300,187.2
runnel_mbist_pause_1300,pc_gbps_read_write_1300,187.2
runnel_mbist_pause_1300,pc_gbps_refi34_1300,187.2
runnel_mbist_pause_1300,pc_gbps_refi48_1300,187.2
runnel_mbist_pause_1300,pc_gbps_sid_fastest_1300,187.2
runnel_mbist_pause_1300,period_ns,0.769
runnel_mbist_pause_1300,power_mw,57.8483
runnel_mbist_pause_1300,setup_slack_ns,0.004873
runnel_mbist_pause_1300,synth_cells,50817
runnel_mbist_pause_1300,timed_endpoints,60549
runnel_mbist_pause_1300,wire_length_um,362927
