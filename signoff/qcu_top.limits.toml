kind = "block"
kit = "asap7"
cells = 26000                  # twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per rail; each partition keeps 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # crossings between apb_pclk and clk, and the asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["blend_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["disp*", "ret*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 20.0]         # test ports and any port not named above
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_quad_in_rate"  # quads accepted per cycle that carries no primitive record, sustained workload
min = 0.99

[[goal]]
figure = "bench_quad_out_rate" # quads sent to the blender per cycle that carries no primitive record, sustained workload
min = 0.99

[[goal]]
figure = "die_area_um2"        # 1.6:1 die around four slices and the hub at their utilization outlines, 12 um between the slices of a row
max = 69700
