name,figure,value
qcu_hub,bench_burst_quad_rate,0.9965
qcu_hub,bench_quad_in_rate,1
qcu_hub,bench_quad_out_rate,1.0003
qcu_hub,bench_quad_out_raw_rate,0.9767
qcu_hub,cell_area_um2,911.483
qcu_hub,core_area_um2,2905.21
qcu_hub,die_area_um2,3147.24
qcu_hub,excepted_endpoints,0
qcu_hub,exceptions,2
qcu_hub,hold_slack_ns,0.003588
qcu_hub,period_ns,1
qcu_hub,power_mw,5.8941
qcu_hub,setup_slack_ns,0.020033
qcu_hub,synth_cells,4109
qcu_hub,timed_endpoints,8407
qcu_hub,wire_length_um,27998.1
qcu_slice,bench_b2b_quad_out_rate,1
qcu_slice,bench_b2b_warp_issue_rate,0.25
qcu_slice,bench_burst_quad_rate,0.925
qcu_slice,bench_writeback_cycles,5
qcu_slice,cell_area_um2,3909.96
qcu_slice,core_area_um2,9958.14
qcu_slice,die_area_um2,10427.3
qcu_slice,excepted_endpoints,0
qcu_slice,exceptions,2
qcu_slice,hold_slack_ns,0.004263
qcu_slice,period_ns,1
qcu_slice,power_mw,44.5509
qcu_slice,setup_slack_ns,0.033593
qcu_slice,synth_cells,22296
qcu_slice,timed_endpoints,27714
qcu_slice,wire_length_um,197551
qcu_slice_eco,bench_b2b_quad_out_rate,1
qcu_slice_eco,bench_b2b_warp_issue_rate,0.25
qcu_slice_eco,bench_burst_quad_rate,0.925
qcu_slice_eco,bench_sample_rate_quad_out_rate,1
qcu_slice_eco,bench_writeback_cycles,5
qcu_slice_eco,cell_area_um2,3909.96
qcu_slice_eco,core_area_um2,9958.14
qcu_slice_eco,die_area_um2,10427.3
qcu_slice_eco,excepted_endpoints,0
qcu_slice_eco,exceptions,2
qcu_slice_eco,hold_slack_ns,0.004246
qcu_slice_eco,period_ns,1
qcu_slice_eco,power_mw,44.6647
qcu_slice_eco,setup_slack_ns,0.033735
qcu_slice_eco,synth_cells,22244
qcu_slice_eco,timed_endpoints,27714
qcu_slice_eco,touched_share_pct,0
qcu_slice_eco,wire_length_um,197590
qcu_top,bench_burst_quad_rate,0.9965
qcu_top,bench_quad_in_rate,1
qcu_top,bench_quad_out_rate,1.0003
qcu_top,bench_quad_out_raw_rate,0.9767
qcu_top,cell_area_um2,4501.55
qcu_top,core_area_um2,65138.4
qcu_top,die_area_um2,65714.8
qcu_top,excepted_endpoints,16048
qcu_top,exceptions,13
qcu_top,hold_slack_ns,0.010107
qcu_top,max_delays_ns,1
qcu_top,multicycles,9
qcu_top,period_ns,1
qcu_top,power_mw,231.91
qcu_top,setup_slack_ns,0.020513
qcu_top,synth_cells,16888
qcu_top,timed_endpoints,47506
qcu_top,wire_length_um,371541
qcu_top_eco,bench_burst_quad_rate,0.9965
qcu_top_eco,bench_quad_in_rate,1
qcu_top_eco,bench_quad_out_rate,0.9997
qcu_top_eco,bench_quad_out_raw_rate,0.976
qcu_top_eco,cell_area_um2,4501.55
qcu_top_eco,core_area_um2,65138.4
qcu_top_eco,die_area_um2,65714.8
qcu_top_eco,excepted_endpoints,16048
qcu_top_eco,exceptions,13
qcu_top_eco,hold_slack_ns,0.010107
qcu_top_eco,max_delays_ns,1
qcu_top_eco,multicycles,9
qcu_top_eco,period_ns,1
qcu_top_eco,power_mw,232.444
qcu_top_eco,setup_slack_ns,0.020513
qcu_top_eco,synth_cells,16888
qcu_top_eco,timed_endpoints,47506
qcu_top_eco,wire_length_um,371541
