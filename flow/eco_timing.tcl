source $::env(SCRIPTS_DIR)/load.tcl
# the filled database is the router's own output. routed again from the final
# database, the unchanged hub (run pass3) showed 196 violations.
# the constraints are the project's own, read again once the parasitics are in.
# the flow's written copy fixes each port budget to a register chosen at the
# tree step, and the slice (run pass3eco) then missed sign-off's port hold by
# 7.4 ps at FF.
load_design 6_1_fill.odb 6_eco.sdc
# the files that record which steps this round took, by the checksums of their
# inputs; they are written with the round's database, once its route has
# ended, so that a round started again from its input takes them again
set ::eco_done_files [dict create]
set block [ord::get_db_block]

# parasitics of the routed block
# one SPEF serves both corners, and each corner must be given it, or the fast
# one reads no wires and shows hold misses that sign-off does not
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(QCU_SDC)
# the delay cells serve hold repair only. repair_design of run pass4ecoc,
# free to use them, drove 70 um of wire with an HB1xp67 as a repeater, which
# then reached 320.5 ps of slew at sign-off against 320.
# a partition sets its own hold margin (QCU_ECO_HOLD_MARGIN), the top keeps 10 ps
set ::eco_hold_margin 10
if {[info exists ::env(QCU_ECO_HOLD_MARGIN)]} {
  set ::eco_hold_margin $::env(QCU_ECO_HOLD_MARGIN)
}
proc eco_hold_repair {} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
  eco_try repair_timing -hold -hold_margin $::eco_hold_margin
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}
# a repair that stops on one net leaves the rest of the ECO to run, with a
# warning in the log; the final slew, capacitance and slack reports and
# sign-off then show what it left. round 2 of the top's run pass4ecod stopped
# in repair_design with RSZ-0074 on a routed three-pin net whose global
# route the incremental router read as reaching one pin of two.
proc eco_try {args} {
  if {[catch {uplevel 1 $args} message]} {
    utl::warn FLW 949 "eco: [lindex $args 0] stopped: $message"
  }
}
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# a routed block that meets every limit is left as it is
# routing again after changes made only for margin stopped the hub (run
# pass3ecob) with DRT-1231 on a pin far from any change
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
# hold endpoints that flat timing across the levels found short, which the
# partitions' views hide (QCU_ECO_HOLD_ENDPOINTS, the files of both modes
# written by make flat-timing; an endpoint named twice keeps its least slack)
set flat_misses {}
set flat_files {}
if {[info exists ::env(QCU_ECO_HOLD_ENDPOINTS)]} {
  set flat_files $::env(QCU_ECO_HOLD_ENDPOINTS)
}
if {[llength $flat_files]} {
  set flat_slack [dict create]
  foreach flat_path $flat_files {
    set flat_file [open $flat_path]
    foreach line [split [read $flat_file] "\n"] {
      if {[llength $line] != 2 || [string match */*/* [lindex $line 0]]} {
        continue
      }
      lassign $line name slack
      if {![dict exists $flat_slack $name] || $slack < [dict get $flat_slack $name]} {
        dict set flat_slack $name $slack
      }
    }
    close $flat_file
  }
  dict for {name slack} $flat_slack {
    lappend flat_misses [list $name $slack]
  }
  utl::info FLW 942 "eco: [llength $flat_misses] top-level hold endpoints from flat timing"
}
# the top's clock changes (QCU_ECO_CLOCK_TCL, flow/qcu_top/eco_clock.tcl)
set clock_plan {}
if {[info exists ::env(QCU_ECO_CLOCK_TCL)] && $::env(QCU_ECO_CLOCK_TCL) ne ""} {
  source $::env(QCU_ECO_CLOCK_TCL)
  set clock_plan [eco_clock_plan $block]
  utl::info FLW 947 "eco: [llength $clock_plan] clock changes planned"
  # flat slacks from before a clock change would size the delay cells wrongly
  if {$::eco_clock_moved && [llength $flat_misses]} {
    utl::info FLW 948 "eco: the clock moves in this ECO, so the [llength $flat_misses] flat hold endpoints wait for the next flat run"
    set flat_misses {}
  }
}
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && ![string match *VIOLATED* $electrical]
    && [llength $flat_misses] == 0 && [llength $clock_plan] == 0} {
  utl::info FLW 940 "eco: no slack, slew or capacitance miss, the routed database stands"
  exit
}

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
if {[llength $clock_plan]} {
  eco_clock_apply $block $clock_plan
}

# inputs that reach logic with no buffer
# only hold repair puts cells on a scan input's net, so the top (run pass4)
# had a scan input straight on its chain's first flop. such an input gets a
# buffer beside its pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk apb_pclk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    lassign [$bterm getFirstPinLocation] found x y
    set unit [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name eco_port -net_name eco_port_net
    utl::info FLW 941 "eco: buffer on input [$bterm getName]"
  }
}

# clock leaves near the slew limit
# sign-off holds clock pins to 60 ps at the typical corner, which the ECO does
# not load. in run pass4eco a routed leaf of merge buffer 3 reached 68 ps at
# the slow corner and 61.7 ps at typical, so a clock net whose register or
# memory clock pins pass 62 ps at the slow corner gets its driver one size
# larger.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set size [lsearch $clock_sizes [[$driver getMaster] getName]]
  if {$size < 0 || $size == [llength $clock_sizes] - 1} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set sink [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$sink isBlock] || [regexp {^(SDF|DFF)} [$sink getName]])} {
      set worst [expr {max($worst, [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    }
  }
  if {$worst > 62.0} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    incr upsized
    utl::info FLW 946 [format "eco: clock driver %s to %s, %.1f ps at its sinks" [$driver getName] \
      [lindex $clock_sizes [expr {$size + 1}]] $worst]
  }
}

# the pins that report_check_types names over a limit, as instance and pin
proc eco_violators {block check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name limit]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 934 "eco: no instance $inst_name"
    }
    lappend pins [list $inst $pin_name $limit]
  }
  return $pins
}

# slew misses
# with the routed parasitics repair_design reads no estimate (EST-0027): in
# both rounds of the top's run r6eco4 it found three slew misses and changed
# nothing, and sign-off then read 336.3 ps against 320 at place6967/A, on a
# configuration net that an INVx3 drives to every slice. The ECO's own report
# after the repairs named no pin over the limit there, while a session with
# the routed parasitics alone read the same 336.3 ps, so this step comes
# before the repairs. The driver of each net with a pin over the limit is
# sized up, while the timer shows that pin within 10 ps of the limit or over
# it.
# a net whose largest driver still leaves a pin within 10 ps of the limit is
# split: on the top's scan enable net net7372 (run e2eeco) a BUFx8 drove
# 117 um of wire across the hub to two buffers at 343.8 ps, and a BUFx24
# left them at 324.8 ps (run e2eecoeco2), since the wire's own delay rules
# there. The loads nearer the farthest load than the driver go behind a
# repeater at the middle of the way to them, or at the point of that way
# nearest the middle that lies outside every macro and partition.
proc eco_split_net {block net driver flavor} {
  set unit [$block getDbUnitsPerMicron]
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  set loads {}
  set reach -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend loads [list $iterm $x $y $distance]
    if {$distance > $reach} {
      set reach $distance
      set xf $x
      set yf $y
    }
  }
  # the far loads: those nearer the farthest load than the driver
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load iterm x y distance
    if {abs($x - $xf) + abs($y - $yf) < $distance} {
      lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
    utl::warn FLW 976 "eco: net [$net getName] has no loads to split off"
    return
  }
  set x1 [expr {$sum_x / [llength $far]}]
  set y1 [expr {$sum_y / [llength $far]}]
  # blocked: macros and partitions with 2 um around them, and outside the core
  set core [$block getCoreArea]
  set margin [expr {2 * $unit}]
  set blocked {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      set box [$other getBBox]
      lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set place {}
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set t [expr {0.5 + 0.05 * $step}]
    set x [expr {round($x0 + $t * ($x1 - $x0))}]
    set y [expr {round($y0 + $t * ($y1 - $y0))}]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set free 1
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set free 0
        break
      }
    }
    if {$free} {
      set place [list $x $y]
      break
    }
  }
  if {$place eq ""} {
    utl::warn FLW 976 "eco: net [$net getName] has no free point between its driver and its far loads"
    return
  }
  lassign $place x y
  set cell [[ord::get_db] findMaster BUFx12f$flavor]
  insert_buffer -buffer_cell [$cell getName] -net [$net getName] -load_pins $far \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name eco_slew -net_name eco_slew_net
  utl::info FLW 975 [format "eco: %d of %d loads of %s, driven by %s, behind a repeater at (%.1f, %.1f) um" \
    [llength $far] [llength $loads] [$net getName] [$driver getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
set split_nets [dict create]
foreach entry [eco_violators $block -max_slew] {
  lassign $entry inst pin_name limit
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  set start [get_property $pin slew_max]
  if {![regexp {^(INV|BUF)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> kind size fast flavor]} {
    utl::warn FLW 973 [format "eco: %s/%s at %.1f ps of slew, driven by %s, which is not sized here" \
      [$inst getName] $pin_name $start [[$driver getMaster] getName]]
    continue
  }
  set sizes [expr {$kind eq "INV" ? {2 3 4 5 6 8 11 13} : {2 3 4 5 6f 8 10 12f 16f 24}}]
  set master [[$driver getMaster] getName]
  foreach larger $sizes {
    if {[get_property $pin slew_max] <= $limit - 10.0} {
      break
    }
    if {[scan $larger %d] <= $size} {
      continue
    }
    set cell [[ord::get_db] findMaster ${kind}x${larger}${flavor}]
    if {$cell ne "NULL"} {
      $driver swapMaster $cell
    }
  }
  utl::info FLW 974 [format "eco: %s/%s from %.1f to %.1f ps of slew, its driver %s from %s to %s" \
    [$inst getName] $pin_name $start [get_property $pin slew_max] [$driver getName] $master [[$driver getMaster] getName]]
  if {[get_property $pin slew_max] > $limit - 10.0 && ![dict exists $split_nets [$net getName]]} {
    dict set split_nets [$net getName] 1
    eco_split_net $block $net $driver $flavor
  }
}

# repair
# slew and capacitance, setup, slew and capacitance again and hold, by the
# extracted parasitics. the routed slice (run pass3) had hold buffers on long
# wires over the 320 ps slew limit, and a Vt swap for setup put an SLVT gate
# over its capacitance limit. margins of 10 ps and 10% left 14 scan enable
# pins over the slew limit and a port hold path 0.06 ps short at sign-off.
# with the routed cells locked, legalizing the new ones left two overlaps.
# hold repair put a delay cell on a scan enable branch (run pass3eco, 428 ps
# at 14 pins), so slew is repaired once more after it and hold checked again.
eco_try repair_design -slew_margin 20 -cap_margin 20
# setup repair by sizing, Vt and pin swaps only: on a routed block its
# rebuffering stopped round 2 of the top's run pass4ecod with RSZ-0074 (no
# tree from the global routes of a net), a gate it cloned there stopped the
# next repair_design the same way, and its buffer removal crashed (signal 11
# in rsz::Resizer::stitchTrees); all three would also reroute the nets they
# join
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
eco_try repair_design -slew_margin 20 -cap_margin 20
eco_hold_repair
eco_try repair_design -slew_margin 20 -cap_margin 20
eco_hold_repair

# capacitance misses that repair_design leaves
# AOI21 has no size above x1, and repair_design does not buffer a routed net
# (run pass3ecob, _28793_ at 24.5 fF against 23.04). Loads more than 5 um from
# such a driver move behind a buffer beside it.
foreach entry [eco_violators $block -max_capacitance] {
  lassign $entry driver pin_name
  set inst_name [$driver getName]
  set net [[$driver findITerm $pin_name] getNet]
  lassign [$driver getLocation] x y
  set far {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {[$iterm isInputSignal] && abs($load_x - $x) + abs($load_y - $y) > 5 * [$block getDbUnitsPerMicron]} {
      lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $far] > 0} {
    set unit [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -load_pins $far \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name eco_cap -net_name eco_cap_net
    utl::info FLW 933 "eco: [llength $far] loads of $inst_name/$pin_name behind a buffer"
  }
}

# hold misses that repair_timing leaves
# repair_timing stopped with RSZ-0064 and left five port paths of the slice
# 8 ps short at FF (run pass3ecob). Each endpoint still under the margin gets
# a delay cell ahead of it, sized to the shortfall, where its setup slack
# allows.
sta::redirect_string_begin
report_checks -path_delay min -format end -slack_max $::eco_hold_margin -group_path_count 200 -endpoint_path_count 1
set misses [sta::redirect_string_end]
foreach line [split $misses "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> pin_name slack]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  set shortfall [expr {$::eco_hold_margin - $slack}]
  set cell [expr {$shortfall <= 12 ? "HB1xp67" : $shortfall <= 22 ? "HB2xp67" : $shortfall <= 28 ? "HB3xp67" : "HB4xp67"}]
  if {[get_property $pin slack_max] < 3.0 * $shortfall + 20.0} {
    utl::warn FLW 935 [format "eco: %s is %.1f ps short of hold, and its setup slack is too small for a delay cell" $pin_name $shortfall]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set unit [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell ${cell}_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin] \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name eco_hold -net_name eco_hold_net
  utl::info FLW 936 [format "eco: %s before %s, %.1f ps short of hold" $cell $pin_name $shortfall]
}

# flat hold misses
# flat timing put 1,016 of the merge buffers' inputs up to 10.7 ps short of
# hold at FF (top run pass4eco), where the slices' views gave the top's own
# repair a pass. each endpoint under 5 ps gets a delay cell sized to bring it
# to 5 ps, once for each list: the rounds of one ECO read the same list, so
# the endpoints served are kept with the list's checksum, and a round that
# finds the same checksum leaves them alone. a new list, from flat timing of
# the ECO's result, counts the cells already in and may add one more (run
# pass4ecoc, whose clock change left 2,089 inputs up to 14.9 ps short).
set flat_done_file $::env(RESULTS_DIR)/eco_flat_done.txt
set flat_done [dict create]
set flat_key ""
if {[llength $flat_misses]} {
  set flat_key [lindex [exec md5sum {*}$flat_files | md5sum] 0]
  if {[file exists $flat_done_file]} {
    set done_in [open $flat_done_file]
    set done_lines [split [string trim [read $done_in]] "\n"]
    close $done_in
    if {[lindex $done_lines 0] eq $flat_key} {
      foreach name [lrange $done_lines 1 end] {
        dict set flat_done $name 1
      }
    }
  }
}
set flat_added 0
set flat_ports 0
foreach entry $flat_misses {
  lassign $entry pin_name slack
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 943 "eco: flat timing names $pin_name, which the top does not have"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[dict exists $flat_done $pin_name]} {
    continue
  }
  # an output port is timed alike at the top and flat, so the top's own hold
  # repair serves it; a clean-checkout run (make signoff, run e2e) stopped on
  # one, which has no instance pin
  if {$iterm eq "NULL" || $iterm eq ""} {
    incr flat_ports
    continue
  }
  set shortfall [expr {5.0 - $slack}]
  if {$shortfall <= 0} {
    continue
  }
  set cell [expr {$shortfall <= 12 ? "HB1xp67" : $shortfall <= 22 ? "HB2xp67" : "HB3xp67"}]
  if {[get_property $pin slack_max] < 3.0 * $shortfall + 20.0} {
    utl::warn FLW 944 [format "eco: %s is %.1f ps short of hold flat, and its setup slack is too small" $pin_name $shortfall]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set unit [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell ${cell}_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin] \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name eco_flat -net_name eco_flat_net
  dict set flat_done $pin_name 1
  incr flat_added
}
if {$flat_key ne ""} {
  dict set ::eco_done_files $flat_done_file [join [concat [list $flat_key] [dict keys $flat_done]] "\n"]
}
utl::info FLW 945 "eco: $flat_added delay cells for flat hold, $flat_ports port endpoints left to the top's own repair"

# hold repair last put a delay cell on the slice's scan enable trunk, ahead of
# nine buffers (run pass3ecoc, 469 ps of slew), so slew and capacitance are
# repaired once more; a buffer there only adds to the hold side
eco_try repair_design
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# only new and resized cells move in legalization
# with every cell free, the top's ECO (run pass4eco) moved registers and their
# leaf clock nets were routed again, to 61.7 ps of clock slew at TT
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of every net on a changed cell are routed again
# as a precaution the signal nets of every cell within 2 um of a changed one
# are routed again too, so that no old wire crowds a pin beside a moved cell
proc eco_nets {inst nets_name {kinds {POWER GROUND}}} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni $kinds} {
      dict set nets [$net getName] $net
    }
  }
}
set unit [$block getDbUnitsPerMicron]
set bin [expr {5 * $unit}]
set bins [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  if {$changed <= 50} {
    utl::info FLW 937 "eco: changed [[$inst getMaster] getName] $name"
  }
  eco_nets $inst changed_nets
  set box [$inst getBBox]
  set near [expr {2 * $unit}]
  for {set i [expr {([$box xMin] - $near) / $bin - 1}]} {$i <= ([$box xMax] + $near) / $bin} {incr i} {
    for {set j [expr {([$box yMin] - $near) / $bin - 1}]} {$j <= ([$box yMax] + $near) / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach other [dict get $bins $i,$j] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= [$box xMin] - $near && [$other_box xMin] <= [$box xMax] + $near
            && [$other_box yMax] >= [$box yMin] - $near && [$other_box yMin] <= [$box yMax] + $near} {
          eco_nets $other changed_nets {POWER GROUND CLOCK}
        }
      }
    }
  }
}
# cells named by an earlier start of this round, whose detailed route stopped
# on a pin of theirs without an access point (see below): their signal nets
# are routed again too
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
    utl::error FLW 978 "eco: cell $name, named in $access_path, is not found"
  }
  eco_nets $inst changed_nets {POWER GROUND CLOCK}
  utl::info FLW 979 "eco: the signal nets of $name are routed again, after a stop on its pin"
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
set drc_path $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete -force $drc_path
set route_args [list -output_drc $drc_path -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# a pin without an access point (DRT-1231) stopped the hub's ECO (run r6t,
# round 1) on a register next to no change, as it had stopped others before:
# the router stops when none of a pin's access points lies in the box that
# one of its workers routes. A second detailed route in the same process (top
# run e2eeco, round 1, at e4fbc7f) began with 10,664 violations and kept 466
# of them, the count at which the first had stopped, through 60 iterations,
# most of them spacing to the power rails. So the round ends here instead,
# naming the pin's cell in the file read above, and flow/eco_round.sh starts
# it again from its unchanged input with that cell's signal nets routed
# again. The pin's name is read from this run's log, where the router writes
# it.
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
  if {![string match *DRT-1231* $route_message] || $pin_name eq ""} {
    utl::error FLW 969 "eco: detailed route stopped ($route_message), pin '$pin_name'"
  }
  set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {[$block findInst $cell_name] eq "NULL"} {
    utl::error FLW 969 "eco: detailed route stopped at $pin_name, whose cell is not found"
  }
  set access_file [open $access_path a]
  puts $access_file $cell_name
  close $access_file
  utl::error FLW 970 "eco: no access point at $pin_name; the round starts again with its cell's signal nets routed again ([llength $access_cells] such starts before)"
}
# a detailed route that ends with violations ends the round: the later rounds
# route only the nets that they change, and sign-off would fail on it hours on
if {![file exists $drc_path]} {
  utl::error FLW 977 "eco: the detailed route wrote no report $drc_path"
}
set drc_file [open $drc_path]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if {$drc_count > 0} {
  utl::error FLW 977 "eco: the detailed route ended with $drc_count violations ($drc_path)"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
dict for {done_path done_text} $::eco_done_files {
  set done_out [open $done_path w]
  puts $done_out $done_text
  close $done_out
}
