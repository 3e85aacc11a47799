source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_timing.rpt

# timing at the slow corner, where setup binds
sta::redirect_file_begin $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_wns
report_tns
sta::redirect_file_end

# power estimate for the grid, default activity
sta::redirect_file_append_begin $report
report_power -corner slow
sta::redirect_file_end

# endpoints and constraints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops \
  -generated_clocks
set problems [string trim [utl::teeStringEnd]]
if {$problems ne ""} {
  error "timing setup is not clean:\n$problems"
}

# cells and area
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set file [open $report a]
puts $file [format "cells %d slvt %d (%.1f%%) cell_area_um2 %.1f" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] [expr {$area / $unit / $unit}]]
close $file
