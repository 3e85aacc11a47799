kind = "block"
kit = "asap7"
cells = 44000                  # twice the estimate of 22,000 cells for one slice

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
macro_mw.fakeregfile_64x64 = 1.2

[[goal]]
figure = "bench_max_writeback_cycles"   # last return beat at the slice port to the first quad at its output, no backpressure
max = 5

[[goal]]
figure = "die_area_um2"        # outline at the specification's 54% utilization of the frozen slice's routed cells, taps and macros (about 5,630 um2)
max = 10950
