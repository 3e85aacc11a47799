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
qcu_hub,power_mw,5.89997
qcu_hub,setup_slack_ns,0.034249
qcu_hub,synth_cells,4109
qcu_hub,timed_endpoints,6824
qcu_hub,wire_length_um,28447.8
