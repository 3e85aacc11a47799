# run by make slice-check or hub-check, which set up the libraries and name
# the database in QCU_CHECK_DB. every miss is printed and then fails the run.

set targets {
  qcu_slice {
    utilization 54.0
    die_area_max 10950
    top_layer M6
    halo 1.0
    chains 8
    macro fakeregfile_64x64
    macro_count 6
    orientations {MY R0 MY R0 MY R0}
    pin_channel {3.0 6.0}
    pins {
      {in_* north 0.0 0.25}
      {out_* north 0.6 1.0}
      {cfg_* north 0.2 0.5}
      {stat_* north 0.5 0.62}
      {rst_n north 0.2 0.5}
      {scan_* north 0.3 0.5}
      {test_mode north 0.3 0.5}
      {clk north 0.45 0.55}
      {disp_* south 0.0 0.5}
      {ret_* south 0.5 1.0}
    }
  }
  qcu_hub {
    utilization 56.0
    die_area_max 3320
    top_layer M6
    halo 1.0
    chains 8
    macro fakeram_256x64
    macro_count 1
    orientations {MY}
    pin_channel {}
    pins {
      {rast_* west 0.0 1.0}
      {rst_n west 0.0 1.0}
      {scan_* west 0.0 1.0}
      {test_mode west 0.0 1.0}
      {stat_* west 0.0 1.0}
      {slice0_* north 0.0 0.5}
      {slice1_* north 0.5 1.0}
      {slice2_* south 0.33 0.67}
      {slice3_* south 0.67 1.0}
      {rob_retire east 0.0 1.0}
      {clk east 0.0 1.0}
    }
  }
}

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "check: MISS $text"
}
proc pass {text} {
  puts "check: ok   $text"
}

# design and constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QCU_CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
if {![dict exists $targets $design]} {
  error "check: no targets for $design"
}
set target [dict get $targets $design]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  global unit
  return [expr {$value / double($unit)}]
}

utl::teeStringBegin
read_sdc $::env(QCU_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $sdc_log]
if {$unmatched} {
  miss "constraints: $unmatched warnings while reading $::env(QCU_SDC)"
} else {
  pass "constraints: every name in $::env(QCU_SDC) matches"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  miss "constraints: check_setup reports problems"
} else {
  pass "constraints: no unconstrained endpoint, unclocked register or loop"
}

# outline and utilization
# a routed partition must lie within half a point of its utilization, so
# that neither too large nor too small an outline passes. a placed one is
# only held under it, since the tree and hold repair are still to come.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$die_area > [dict get $target die_area_max]} {
  miss [format "outline: %.2f x %.2f um, %.1f um2 over %d um2" [um [$die dx]] [um [$die dy]] $die_area [dict get $target die_area_max]]
} else {
  pass [format "outline: %.2f x %.2f um, %.1f um2" [um [$die dx]] [um [$die dy]] $die_area]
}
set routed [expr {[info exists ::env(QCU_CHECK_STAGE)] && $::env(QCU_CHECK_STAGE) eq "routed"}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill and decap cells occupy no area that the targets count
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    miss "placement: [$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set goal [dict get $target utilization]
if {$routed && abs($utilization - $goal) > 0.5} {
  miss [format "utilization: %.1f%% of the core, outside %.1f%% to %.1f%%" $utilization [expr {$goal - 0.5}] [expr {$goal + 0.5}]]
} elseif {!$routed && $utilization > $goal} {
  miss [format "utilization: %.1f%% over %.1f%%" $utilization $goal]
} else {
  pass [format "utilization: %.1f%% of the core" $utilization]
}
if {[catch {check_placement -verbose} result] || ($result ne "" && $result != 0)} {
  miss "placement: legality violations $result"
} else {
  pass "placement: legal"
}

# macros
set macro_name [dict get $target macro]
set memories {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $macro_name} {
    lassign [$inst getLocation] x y
    lappend memories [list $x $y $inst]
  }
}
set memories [lsort -integer -index 0 $memories]
if {[llength $memories] != [dict get $target macro_count]} {
  miss "macros: [llength $memories] $macro_name, expected [dict get $target macro_count]"
}
set orientations {}
foreach entry $memories {
  set inst [lindex $entry 2]
  set box [$inst getBBox]
  lappend orientations [$inst getOrient]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macros: [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macros: [$inst getName] is not fixed"
  }
}
if {$orientations ne [dict get $target orientations]} {
  miss "macros: orientations $orientations, expected [dict get $target orientations]"
} else {
  pass "macros: orientations $orientations"
}
for {set i 0} {$i < [llength $memories]} {incr i} {
  set box [[lindex $memories $i 2] getBBox]
  if {[$box yMin] != [[[lindex $memories 0 2] getBBox] yMin]} {
    miss "macros: [[lindex $memories $i 2] getName] is out of the row"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
    set other [[lindex $memories $j 2] getBBox]
    if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] &&
        [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
      miss "macros: [[lindex $memories $i 2] getName] overlaps [[lindex $memories $j 2] getName]"
    }
  }
}
if {[llength [dict get $target pin_channel]]} {
  lassign [dict get $target pin_channel] low high
  for {set i 0} {$i + 1 < [llength $memories]} {incr i 2} {
    set gap [um [expr {[[[lindex $memories [expr {$i + 1}] 2] getBBox] xMin] - [[[lindex $memories $i 2] getBBox] xMax]}]]
    if {$gap < $low || $gap > $high} {
      miss "macros: pin channel $i is $gap um wide, expected $low to $high"
    } else {
      pass "macros: pin channel $i is $gap um wide"
    }
  }
}

# keep-out around the macros
set halo [expr {round([dict get $target halo] * $unit)}]
if {$::env(MACRO_ROWS_HALO_X) < [dict get $target halo] || $::env(MACRO_ROWS_HALO_Y) < [dict get $target halo]} {
  miss "settings: macro row halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) under [dict get $target halo] um"
}
set intruders 0
foreach entry $memories {
  set box [[lindex $entry 2] getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders} {
  miss "keep-out: $intruders cells within [dict get $target halo] um of a macro"
} else {
  pass "keep-out: no cell within [dict get $target halo] um of a macro"
}

# pins
foreach rule [dict get $target pins] {
  lassign $rule pattern edge from to
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $edge {
      north {set ok [expr {[$box yMax] == [$die yMax]}]; set along [expr {($cx - [$die xMin]) / [$die dx]}]}
      south {set ok [expr {[$box yMin] == [$die yMin]}]; set along [expr {($cx - [$die xMin]) / [$die dx]}]}
      east {set ok [expr {[$box xMax] == [$die xMax]}]; set along [expr {($cy - [$die yMin]) / [$die dy]}]}
      west {set ok [expr {[$box xMin] == [$die xMin]}]; set along [expr {($cy - [$die yMin]) / [$die dy]}]}
    }
    if {!$ok || $along < $from || $along > $to} {
      lappend wrong [$bterm getName]
    }
  }
  if {!$count} {
    miss "pins: no port matches $pattern"
  } elseif {[llength $wrong]} {
    miss "pins: [llength $wrong] of $count $pattern off the $edge edge $from-$to ([lrange $wrong 0 3])"
  } else {
    pass "pins: $count $pattern on the $edge edge $from-$to"
  }
}

# routing layers
set top [[[ord::get_db] getTech] findLayer [dict get $target top_layer]]
if {$::env(MAX_ROUTING_LAYER) ne [dict get $target top_layer]} {
  miss "settings: MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected [$top getName]"
}
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        incr high
      }
    }
  }
}
if {$high} {
  miss "layers: $high pin or supply shapes above [$top getName]"
} else {
  pass "layers: nothing above [$top getName]"
}

# supplies
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    miss "supply: no net $net"
    continue
  }
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq $net && [$iterm getNet] ne $supply} {
        incr floating
      }
    }
  }
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net}]
  set grid_log [utl::teeStringEnd]
  if {$floating} {
    miss "supply: $floating $net pins are off the net"
  } elseif {$failed || [regexp {WARNING PSM} $grid_log]} {
    miss "supply: the $net grid fails check_power_grid"
  } else {
    pass "supply: $net connects every pin and passes check_power_grid"
  }
}

# scan chains
# each chain is traced back from scan_out through buffers, flop by flop over
# SI, until it reaches its scan_in port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc chain_length {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  while {1} {
    if {$net eq "NULL"} {
      return -1
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        return $length
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUFx|HB[0-9])} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return -1
    }
    if {$length > 100000} {
      return -1
    }
  }
}
set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set stitched 0
set lengths {}
for {set i 0} {$i < [dict get $target chains]} {incr i} {
  set length [chain_length $block $i]
  lappend lengths $length
  if {$length <= 0} {
    miss "scan: chain $i does not run from scan_in\[$i\] to scan_out\[$i\]"
  } else {
    incr stitched $length
  }
}
if {$stitched != $flops} {
  miss "scan: $stitched of $flops scan flops are on a chain"
} else {
  pass "scan: [dict get $target chains] chains of $lengths flops hold all $flops"
}

if {[llength $misses]} {
  error "check: [llength $misses] misses on $design"
}
puts "check: $design meets its floorplan and scan targets"
