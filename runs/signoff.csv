name,figure,value
wrangell,bench_cycles,9921
wrangell,bench_one_channel_gbps,121.5
wrangell,bench_rx_gbps,244.6
wrangell,bench_rx_one_partition_gbps,157
wrangell,bench_tx_gbps,242.5
wrangell,bench_tx_one_partition_gbps,172.2
wrangell,bench_xoff_cycles,16
wrangell,bench_xoff_worst_cycles,16
wrangell,cell_area_um2,11852.4
wrangell,core_area_um2,234247
wrangell,die_area_um2,234266
wrangell,excepted_endpoints,596
wrangell,exceptions,9
wrangell,hold_slack_ns,0.003252
wrangell,max_delays_ns,1
wrangell,period_ns,1
wrangell,power_mw,498.395
wrangell,setup_slack_ns,0.032101
wrangell,synth_cells,47790
wrangell,timed_endpoints,73880
wrangell,wire_length_um,1.27991e+06
wrangell_part,bench_cycles,9921
wrangell_part,bench_one_channel_gbps,121.5
wrangell_part,bench_rx_gbps,244.6
wrangell_part,bench_tx_gbps,242.5
wrangell_part,bench_xoff_cycles,16
wrangell_part,bench_xoff_worst_cycles,16
wrangell_part,cell_area_um2,8829.56
wrangell_part,core_area_um2,36358.8
wrangell_part,die_area_um2,36358.8
wrangell_part,excepted_endpoints,0
wrangell_part,exceptions,1
wrangell_part,hold_slack_ns,0.00641
wrangell_part,period_ns,1
wrangell_part,power_mw,94.2817
wrangell_part,setup_slack_ns,0.039326
wrangell_part,synth_cells,44541
wrangell_part,timed_endpoints,60026
wrangell_part,wire_length_um,477521
