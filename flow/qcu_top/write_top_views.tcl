source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "top views: load exactly one corner, not '$corner'"
}
set views $::env(QCU_VIEWS)
file mkdir $views

# parasitics of the routed top
if {![file exists $::env(RESULTS_DIR)/6_final.spef]} {
  error "top views: no 6_final.spef in $::env(RESULTS_DIR)"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# clock ports without a driving cell
# the constraints put a BUFx2 on both clock ports, and write_timing_model
# would count it into every arc. it is cleared before set_drive, since the
# timer prefers a driving cell to a drive resistance.
foreach port {clk apb_pclk} {
  sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall min_max
  set_drive 0 [get_ports $port]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name qcu_top_$corner -cell_name qcu_top $views/qcu_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/qcu_top.lef
}
