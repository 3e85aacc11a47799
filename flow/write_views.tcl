source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: load exactly one corner, not '$corner'"
}
set views $::env(QCU_VIEWS)
file mkdir $views

# parasitics of the routed block
if {![file exists $::env(RESULTS_DIR)/6_final.spef]} {
  error "views: no 6_final.spef in $::env(RESULTS_DIR)"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# clock port without a driving cell
# write_timing_model counts the port's driving cell into every arc, which
# would give the top about 30 ps of false hold margin and put the partition's
# insertion that much late. the timer prefers a driving cell to a drive
# resistance, so the constraints' BUFx2 is cleared before set_drive.
sta::set_drive_cell_cmd NULL NULL [get_ports clk] NULL 0 0 NULL rise_fall min_max
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# insertion for the top's level balance
# the mean slow-corner arrival over every register and memory clock pin
if {$corner eq "slow"} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        set sum [expr {$sum + [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "views: no clock sinks found"
  }
  set latency_file [open $views/$::env(DESIGN_NAME)_latency.txt w]
  puts $latency_file [format %.1f [expr {$sum / $count}]]
  close $latency_file
}
