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
# the scoreboard banks have a typical view only, so they carry twice the cell derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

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

# hub and merge interface
set core_inputs [get_ports {rst_n cfg_age_limit[*] in_valid in_quad[*] out_credit}]
set core_outputs [get_ports {in_credit out_valid out_slot[*] out_quad[*] stat_*}]
set_input_delay {*}$outside -max 550 $core_inputs
set_input_delay {*}$outside -min $hold_margin $core_inputs
set_output_delay {*}$outside -max 550 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# shader core interface
set core_side_inputs [get_ports {disp_credit ret_valid ret_warp[*] ret_beat ret_data[*]}]
set core_side_outputs [get_ports {disp_valid disp_data[*] ret_ready}]
set_input_delay {*}$outside -max 500 $core_side_inputs
set_input_delay {*}$outside -min $hold_margin $core_side_inputs
set_output_delay {*}$outside -max 500 $core_side_outputs
set_output_delay {*}$outside -min 0 $core_side_outputs

# test interface
set test_budget [expr {0.2 * $period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min $hold_margin $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
