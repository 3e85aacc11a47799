# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_pclk}]

# mode
# The layout flow reads these constraints without a mode and leaves scan_en
# and test_mode free, so that the scan enable net is buffered and shift paths
# get hold repair. Sign-off and flat timing name the mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The flow times the scan enable and test mode trees over the shift period
  # of five clk cycles. Sign-off and flat timing time every path from the two
  # pins in the shift mode, which leaves them free over the same period. At
  # one cycle their 7,600 loads left 150 ps of setup misses that repair chased
  # (run pass4).
  set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
  # hold stays at the launch edge, as in the shift mode
  set_multicycle_path 4 -hold -from [get_ports {scan_en test_mode}]
}

source constraints/qcu_top_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# resets
# The delay only gives the reset pins a clock. Their bound is the 1 ns maximum
# delay of the common constraints, which covers every path from them.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_presetn]

# rasterizer
set rast_in [get_ports {rast_valid rast_kind rast_data[*]}]
set_input_delay {*}$core -max 500 $rast_in
set_input_delay {*}$core -min 0 $rast_in
set_output_delay {*}$core -max 500 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# blender
set_input_delay {*}$core -max 450 [get_ports blend_ready]
set_input_delay {*}$core -min 0 [get_ports blend_ready]
set blend_out [get_ports {blend_valid blend_data[*]}]
set_output_delay {*}$core -max 450 $blend_out
set_output_delay {*}$core -min 0 $blend_out

# dispatch and return
set core_in [get_ports {disp*_credit ret*_valid ret*_warp[*] ret*_beat ret*_data[*]}]
set core_out [get_ports {disp*_valid disp*_data[*] ret*_ready}]
set_input_delay {*}$core -max 400 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 400 $core_out
set_output_delay {*}$core -min 0 $core_out

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# test, a fifth of each chain's clock period
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 49} {incr bit} {
  if {$bit == 8} continue
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_test_in [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 200 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]
