# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_pclk}]

# mode
# scan_en and test_mode are left free, so that the scan enable tree is built
# and timed, and shift paths get hold repair. The tester changes them only on
# the shift clock, so their paths are timed over its period of five clk
# cycles. At one cycle their 7,600 loads left 150 ps of setup misses that
# repair chased (run pass4). Into the apb_pclk registers the crossing bound
# of the common constraints applies instead. In scan test both clocks run at
# the 5.0 ns shift period, so the five cycles are one tester cycle. The top
# bench asserts that rst_n holds still around each change of test_mode for
# those five cycles, so that the reset bypass switches between equal values.
set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
# hold stays at the launch edge
set_multicycle_path 4 -hold -from [get_ports {scan_en test_mode}]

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
# Sign-off times the core-domain scan inputs over the shift period too, since
# they carry data only while the tester shifts. The flow times them at one
# cycle, which keeps their port paths short.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan inputs change only on the shift clock
  set_multicycle_path 5 -setup -from [get_ports $core_scan_in]
  # hold stays at the launch edge
  set_multicycle_path 4 -hold -from [get_ports $core_scan_in]
}
set_input_delay {*}$core -max 200 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]
