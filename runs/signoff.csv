name,figure,value
sousaphone_hex,bench_cycles,11308
sousaphone_hex,bench_lane0_ppm,300
sousaphone_hex,bench_lane1_ppm,300
sousaphone_hex,bench_lane2_ppm,-300
sousaphone_hex,bench_lane3_ppm,-300
sousaphone_hex,bench_lane_skew_ns,4
sousaphone_hex,bench_rx_bytes_per_cycle,31.875
sousaphone_hex,bench_rx_latency_cycles,7
sousaphone_hex,bench_workload_full_flit_share,1
sousaphone_hex,bench_workload_window_end_ns,10012
sousaphone_hex,bench_workload_window_start_ns,1820
sousaphone_hex,cell_area_um2,14359
sousaphone_hex,core_area_um2,47299.7
sousaphone_hex,die_area_um2,48478.4
sousaphone_hex,excepted_endpoints,2976
sousaphone_hex,exceptions,33
sousaphone_hex,hold_slack_ns,0.003012
sousaphone_hex,max_delays_ns,1.6
sousaphone_hex,period_ns,1
sousaphone_hex,power_mw,101.097
sousaphone_hex,setup_slack_ns,4.8e-05
sousaphone_hex,synth_cells,77712
sousaphone_hex,timed_endpoints,88590
sousaphone_hex,wire_length_um,842695
