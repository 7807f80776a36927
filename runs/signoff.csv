name,figure,value
runnel_mbist,bench_pc_gbps,162
runnel_mbist,bench_pc_gbps_down,157.33
runnel_mbist,bench_pc_gbps_down_refresh_off,162
runnel_mbist,bench_pc_gbps_four_sids,162
runnel_mbist,bench_pc_gbps_read_write,152.47
runnel_mbist,bench_pc_gbps_read_write_refresh_off,162
runnel_mbist,bench_pc_gbps_refi34,152.47
runnel_mbist,bench_pc_gbps_refi48,162
runnel_mbist,bench_pc_gbps_refresh_off,162
runnel_mbist,bench_pc_gbps_sid_fastest,162
runnel_mbist,bench_traffic_end_ns,139607
runnel_mbist,bench_traffic_start_ns,467.3
runnel_mbist,cell_area_um2,9721.87
runnel_mbist,core_area_um2,24080.1
runnel_mbist,die_area_um2,24796.7
runnel_mbist,excepted_endpoints,12928
runnel_mbist,exceptions,42
runnel_mbist,hold_slack_ns,0.00499
runnel_mbist,max_delays_ns,5.888
runnel_mbist,multicycles,-1
runnel_mbist,period_ns,0.888
runnel_mbist,power_mw,50.1234
runnel_mbist,setup_slack_ns,0.004715
runnel_mbist,synth_cells,49654
runnel_mbist,timed_endpoints,59769
runnel_mbist,wire_length_um,352603
