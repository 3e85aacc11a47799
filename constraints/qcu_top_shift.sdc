# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_pclk}]

# mode
# The tester holds scan_en and test_mode at 1 while it shifts, and changes them
# only on the shift clock. This mode leaves both pins free, so that every path
# from them is timed over the shift period, and with them the shift paths.

source constraints/qcu_top_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# resets
# The delay only gives the reset pins a clock. Their bound is the 1 ns maximum
# delay of the common constraints, which covers every path from them.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_presetn]

# core-domain ports, a fifth of the shift period
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 49} {incr bit} {
  if {$bit == 8} continue
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_in [get_ports [concat {rast_valid rast_kind rast_data[*] blend_ready} \
  {disp*_credit ret*_valid ret*_warp[*] ret*_beat ret*_data[*]} scan_en test_mode $core_scan_in]]
set core_out [get_ports [concat {rast_ready blend_valid blend_data[*] disp*_valid disp*_data[*] ret*_ready} \
  $core_scan_out]]
set_input_delay {*}$core -max 1000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 1000 $core_out
set_output_delay {*}$core -min 0 $core_out

# test control
# scan_en and test_mode reach registers of both clocks, so each clock times its
# own loads from them. The crossing bounds do not apply to these pins, which
# the tester drives in step with both shift clocks.
set test_control [get_ports {scan_en test_mode}]
set_input_delay {*}$apb -max 1000 -add_delay $test_control
set_input_delay {*}$apb -min 0 -add_delay $test_control
# each clock's loads are timed from the pins' delay on that clock
set_false_path -from [get_clocks clk] -through $test_control -to [get_clocks apb_pclk]
# each clock's loads are timed from the pins' delay on that clock
set_false_path -from [get_clocks apb_pclk] -through $test_control -to [get_clocks clk]

# apb-domain ports
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb -max 1000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 1000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
