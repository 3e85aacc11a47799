name,figure,value
qcu_hub,bench_burst_quad_rate,0.9965
qcu_hub,bench_quad_in_rate,1
qcu_hub,bench_quad_out_rate,1.0003
qcu_hub,bench_quad_out_raw_rate,0.9767
qcu_hub,cell_area_um2,994.633
qcu_hub,core_area_um2,3210.17
qcu_hub,die_area_um2,3460.01
qcu_hub,excepted_endpoints,0
qcu_hub,exceptions,4
qcu_hub,hold_slack_ns,0.009003
qcu_hub,period_ns,1
qcu_hub,power_mw,5.89023
qcu_hub,setup_slack_ns,0.034249
qcu_hub,synth_cells,4109
qcu_hub,timed_endpoints,6824
qcu_hub,wire_length_um,28447.8
qcu_slice,bench_b2b_quad_out_rate,1
qcu_slice,bench_b2b_warp_issue_rate,0.25
qcu_slice,bench_burst_quad_rate,0.925
qcu_slice,bench_writeback_cycles,5
qcu_slice,cell_area_um2,4191.46
qcu_slice,core_area_um2,10789.2
qcu_slice,die_area_um2,11284.9
qcu_slice,excepted_endpoints,0
qcu_slice,exceptions,4
qcu_slice,hold_slack_ns,0.009383
qcu_slice,period_ns,1
qcu_slice,power_mw,44.7133
qcu_slice,setup_slack_ns,0.024117
qcu_slice,synth_cells,22296
qcu_slice,timed_endpoints,22606
qcu_slice,wire_length_um,204141
qcu_top,bench_burst_quad_rate,0.9965
qcu_top,bench_quad_in_rate,1
qcu_top,bench_quad_out_rate,1.0003
qcu_top,bench_quad_out_raw_rate,0.9767
qcu_top,cell_area_um2,5021.5
qcu_top,core_area_um2,73325.7
qcu_top,die_area_um2,73939.4
qcu_top,excepted_endpoints,434
qcu_top,exceptions,11
qcu_top,hold_slack_ns,0.011524
qcu_top,max_delays_ns,1
qcu_top,period_ns,1
qcu_top,power_mw,232.433
qcu_top,setup_slack_ns,0.029335
qcu_top,synth_cells,16888
qcu_top,timed_endpoints,39924
qcu_top,wire_length_um,356401
