set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [expr {$mode eq "shift" ? 5000 : 1000}]

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the primitive table has a typical view only, so it carries twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# modes
if {$mode eq "func"} {
  # functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports test_mode]
}
# The shift mode leaves scan_en and test_mode free, so that every path from
# them is timed over the shift period, and with them the shift paths.

# boundary cells
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set hold_margin -65

# rasterizer side
set raster_inputs [get_ports {rst_n rast_valid rast_kind rast_data[*]}]
set_input_delay {*}$outside -max 550 $raster_inputs
set_input_delay {*}$outside -min $hold_margin $raster_inputs
set_output_delay {*}$outside -max 550 [get_ports {rast_credit stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {rast_credit stat_*}]

# slice and merge side
set slice_inputs [get_ports {slice*_credit rob_retire}]
set slice_outputs [get_ports {slice*_valid slice*_quad[*]}]
set_input_delay {*}$outside -max 550 $slice_inputs
set_input_delay {*}$outside -min $hold_margin $slice_inputs
set_output_delay {*}$outside -max 550 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# test interface
set test_budget [expr {0.2 * $period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min $hold_margin $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
