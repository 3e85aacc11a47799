source $::env(SCRIPTS_DIR)/load.tcl
# the filled database is the router's own output, as in flow/eco_timing.tcl
load_design 6_1_fill.odb 6_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# the change
# keep_helpers, the window's one term for helper lanes, becomes the head
# quad's derivative bit OR its sample-rate bit (Specification, section Late
# change). synthesis merged the term into the derivative bit's read
# multiplexer, whose output feeds the four lane-request gates and the lane
# count directly, so the patch is one OR2 behind that output. the proof of
# the ECO'd layout against the patched RTL's synthesis is sign-off's
# equivalence check.
set derivative_bit 48
set sample_rate_bit 49

proc late_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# registers behind a net, or "" once more than LIMIT are found
proc late_support {net limit} {
  set found [dict create]
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[late_sequential $inst]} {
      dict set found [$inst getName] 1
      if {[dict size $found] > $limit} {
        return ""
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict keys $found]
}

# the head quad's bit: the first net, from the queue's entries forward, whose
# registers are every entry's copy of the bit and the read pointer, and no
# other. buffers behind it read the same bit and follow it.
proc late_head_bit {bit} {
  global block
  set pattern [format {^u_queue\.entry\\?\[\d+\\?\]\\?\[%d\\?\]\$} $bit]
  set entries {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend entries $inst
    }
  }
  if {![llength $entries]} {
    utl::error FLW 980 "late: no queue entry registers of bit $bit"
  }
  set forward {}
  foreach inst $entries {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend forward [list [$iterm getNet] 0]
      }
    }
  }
  set seen [dict create]
  set complete {}
  while {[llength $forward]} {
    lassign [lindex $forward 0] net depth
    set forward [lrange $forward 1 end]
    if {[dict exists $seen [$net getId]] || $depth > 12} {
      continue
    }
    dict set seen [$net getId] 1
    set support [late_support $net [expr {[llength $entries] + 8}]]
    if {$support eq ""} {
      continue
    }
    set pure 1
    set count 0
    foreach name $support {
      if {[regexp $pattern $name]} {
        incr count
      } elseif {![string match {u_queue.read_pointer*} $name]} {
        set pure 0
      }
    }
    if {!$pure} {
      continue
    }
    if {$count == [llength $entries] && $depth > 0} {
      lappend complete $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [late_sequential $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {[llength $complete] != 1} {
    utl::error FLW 981 "late: bit $bit of the head quad is found on [llength $complete] nets, expected one"
  }
  return [lindex $complete 0]
}

set derivative [late_head_bit $derivative_bit]
set sample_rate [late_head_bit $sample_rate_bit]
set loads {}
foreach iterm [$derivative getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
utl::info FLW 982 "late: derivative bit on [$derivative getName] with [llength $loads] loads, sample-rate bit on [$sample_rate getName]"
foreach iterm $loads {
  if {[late_sequential [$iterm getInst]]} {
    utl::error FLW 983 "late: the derivative bit reaches [[$iterm getInst] getName] directly, which only the term may read"
  }
}

# the OR gate
# a free spare OR2 near the loads takes it, so that no cell is added or moved
set sum_x 0
set sum_y 0
foreach iterm [concat $loads [list [$derivative getFirstOutput] [$sample_rate getFirstOutput]]] {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count [expr {[llength $loads] + 2}]
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]
set gate ""
set best ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "OR2x2_ASAP7_75t_L" || ![$inst isDoNotTouch]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$free && ($best eq "" || $distance < $best)} {
    set gate $inst
    set best $distance
  }
}
set reach [expr {30 * $unit}]

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

set touched_nets [dict create]
set added {}
set reused {}
if {$gate ne "" && $best <= $reach} {
  # the spare's inputs leave its tie net, which keeps its dont_touch
  $gate setDoNotTouch 0
  foreach iterm [$gate getITerms] {
    set tie [$iterm getNet]
    if {$tie ne "NULL" && [$iterm isInputSignal]} {
      set held [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $held
      dict set touched_nets [$tie getName] 1
    }
  }
  lappend reused $gate
  utl::info FLW 984 [format "late: spare %s takes the term, %.1f um from its nets' center" [$gate getName] [expr {double($best) / $unit}]]
} else {
  set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] late_keep_helpers]
  $gate setOrient R0
  $gate setLocation $center_x $center_y
  $gate setPlacementStatus PLACED
  lappend added $gate
  utl::info FLW 985 "late: no free spare OR2 within 30 um, a new cell takes the term"
}
set term [odb::dbNet_create $block late_keep_helpers]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $term
}
[$gate findITerm A] connect $derivative
[$gate findITerm B] connect $sample_rate
[$gate findITerm Y] connect $term
foreach net [list $derivative $sample_rate $term] {
  dict set touched_nets [$net getName] 1
}
global_connect

if {[llength $added]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement
utl::info FLW 986 "late: [llength $added] cells added, [llength $reused] spare gates used, [llength $loads] pins moved onto the term"

# nets to route again
# every net that lost or gained a pin, and the signal nets of the cells within
# 2 um of the gate, so that no old wire crowds a new pin
set bin [expr {5 * $unit}]
set bins [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}
set near [expr {2 * $unit}]
proc late_signal_nets {inst nets_name} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
}
foreach inst [concat $added $reused] {
  set box [$inst getBBox]
  for {set i [expr {([$box xMin] - $near) / $bin - 1}]} {$i <= ([$box xMax] + $near) / $bin} {incr i} {
    for {set j [expr {([$box yMin] - $near) / $bin - 1}]} {$j <= ([$box yMax] + $near) / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach other [dict get $bins $i,$j] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $near && [$other_box xMin] <= [$box xMax] + $near
            && [$other_box yMax] >= [$box yMin] - $near && [$other_box yMin] <= [$box yMax] + $near} {
          late_signal_nets $other touched_nets
        }
      }
    }
  }
}

# cells named by an earlier start of this step, whose detailed route stopped
# on a pin of theirs without an access point (flow/eco_round.sh)
set access_path $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM).access
set access_cells {}
if {[file exists $access_path]} {
  set access_file [open $access_path]
  set access_cells [split [string trim [read $access_file]] "\n"]
  close $access_file
}
foreach name $access_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 991 "late: cell $name, named in $access_path, is not found"
  }
  late_signal_nets $inst touched_nets
}

foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "late: [dict size $touched_nets] nets to route again"
global_route -end_incremental

# detailed routing
# a stop on a pin without an access point names the pin's cell for the next
# start and ends the step, as flow/eco_timing.tcl does
set drc_path $::env(REPORTS_DIR)/6_late_drc.rpt
file delete -force $drc_path
set route_args [list -output_drc $drc_path -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[catch {detailed_route {*}$route_args} route_message]} {
  set pin_name ""
  set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {[file exists $log_path]} {
    set log_file [open $log_path]
    foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log_file]] {
      set pin_name $name
    }
    close $log_file
  }
  set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {![string match *DRT-1231* $route_message] || $cell_name eq "" || [$block findInst $cell_name] eq "NULL"} {
    utl::error FLW 993 "late: detailed route stopped ($route_message), pin '$pin_name'"
  }
  set access_file [open $access_path a]
  puts $access_file $cell_name
  close $access_file
  utl::error FLW 995 "late: no access point at $pin_name; the step starts again with its cell's signal nets routed again"
}
if {![file exists $drc_path]} {
  utl::error FLW 994 "late: the detailed route wrote no report $drc_path"
}
set drc_file [open $drc_path]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if {$drc_count > 0} {
  utl::error FLW 994 "late: the detailed route ended with $drc_count violations ($drc_path)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
