# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the reorder buffer banks have only a typical timing view, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# asynchronous resets
# rst_n and apb_presetn are asserted asynchronously. Each enters its domain
# through a two-stage synchronizer, which test_mode bypasses, and the bound
# keeps the wire to the first register short.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n apb_presetn}]
# no hold relation exists for a pin that may change at any time
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# apb_pclk and clk crossings
# Requests and acknowledges pass through two-stage synchronizers. The held
# address, write data and read data are sampled only once the synchronized
# handshake has settled, and the bound keeps each crossing within one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks apb_pclk]
# the two clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# reserved warp header bits
# The slices drive warp descriptor bits 47:31 to zero, and their views carry
# no arc to those pins. Holding them at zero leaves no untimed path to the
# dispatch ports.
set reserved_bits {}
for {set bit 31} {$bit <= 47} {incr bit} {
  lappend reserved_bits "u_slice*/disp_data\[$bit\]"
}
# the slices tie reserved header bits to zero
set_case_analysis 0 [get_pins $reserved_bits]
