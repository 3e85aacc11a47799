source $::env(SCRIPTS_DIR)/load.tcl
# the filled database is the router's own output. routed again from the final
# database, the unchanged hub (run pass3) showed 196 violations.
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# parasitics of the routed block
# one SPEF serves both corners, and each corner must be given it, or the fast
# one reads no wires and shows hold misses that sign-off does not
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# instances as routed
proc eco_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

remove_fillers
set before [eco_state $block]
global_route -start_incremental

# repair
# slew and capacitance, setup, slew and capacitance again and hold, by the
# extracted parasitics. the routed slice (run pass3) had hold buffers on long
# wires over the 320 ps slew limit, and a Vt swap for setup put an SLVT gate
# over its capacitance limit. margins of 10 ps and 10% left 14 scan enable
# pins over the slew limit and a port hold path 0.06 ps short at sign-off.
# with the routed cells locked, legalizing the new ones left two overlaps.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# wires of every net on a changed cell are routed again
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 931 "eco: $changed cells changed, [dict size $changed_nets] nets to route again"
if {$changed == 0} {
  utl::info FLW 932 "eco: nothing to repair, the routed database stands"
  exit
}
global_route -end_incremental

# detailed routing, as the flow's
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
