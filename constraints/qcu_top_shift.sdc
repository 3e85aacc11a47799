# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_pclk}]

# mode
# Both pins reach registers of both clocks, and the 1.0 ns crossing bound
# cannot hold a pin whose own delay is 1.0 ns on clk. The functional mode
# times every path from them, so this mode holds them on.
set_case_analysis 1 [get_ports scan_en]
# shift mode holds scan shift and test mode on
set_case_analysis 1 [get_ports test_mode]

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

# apb-domain ports
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb -max 1000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 1000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
