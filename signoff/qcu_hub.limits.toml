kind = "block"
kit = "asap7"
cells = 8400                   # twice the corrected estimate of about 4,200 cells for one hub

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% per rail; the top keeps 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw.fakeram_256x64 = 1.5

[[goal]]
figure = "die_area_um2"        # outline at the specification's 56% utilization of the frozen hub's routed cells, taps and macros (about 1,710 um2)
max = 3320
