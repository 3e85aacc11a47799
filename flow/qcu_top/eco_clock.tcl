# top clock ECO, sourced by flow/eco_timing.tcl (QCU_ECO_CLOCK_TCL)
#
# Two faults of the top's routed tree (run pass4ecob), measured at the slow
# corner with the extracted parasitics:
# - The tree builder drove the free registers' upper level from two BUFx8
#   cells over 180 and 257 um of wire to 12 and 17 leaf buffers. Their inputs
#   reached 242 and 227 ps of slew (216 ps at typical), so one leaf of merge
#   buffer 3 passed 60 ps at its registers at typical, and the west port
#   registers behind the other were the top's latest sinks (624 ps).
# - The level balance padded slices 1 and 3 with one BUFx4 each for a
#   shortfall of 11 ps, and a BUFx4 gave 39 ps there. Their clock pins were
#   then 35 to 40 ps behind those of slices 0 and 2, and their registers were
#   the latest sinks through both levels (632 ps).
#
# And two found at sign-off and in flat timing of run pass4ecoc:
# - the level balance set the top's registers against each partition's pin
#   arrival plus the insertion that its views give (272.4 ps for the slice),
#   while flat timing puts a slice's registers 225 ps behind its pin on
#   average. The top's registers then came 67 ps after the slices' on
#   average, the top held the latest sinks of all levels (624.2 ps at SS),
#   and the slices' outputs into merge buffers 1 and 3 missed hold at FF by
#   up to 14.9 ps in flat timing. Removing the level buffers ahead of the
#   top's root, as runs pass4ecoc to r6ecoeco2 did, moves every branch of the
#   top alike, while its branches lay 160 ps apart (run r6ecoeco2: free
#   registers from 432.8 ps, the rasterizer's gated registers to 600.2 ps,
#   the partitions from 509.2 to 605.9 ps). With the flat clock arrivals
#   given (QCU_ECO_CLOCK_ARRIVALS, written by make clock-insertion), each
#   branch of the top (a clock gate, or the free registers' root) therefore
#   gets pads ahead of its root, or loses pads there, until its mean lies
#   within half a pad of the middle of the partitions' window at SS, and
#   each leaf of the free registers that still lies more than a pad short of
#   it gets pads of its own. A branch behind a net that the same round
#   repeats waits for the next flat run, and so does each leaf below that
#   net; the branch's other leaves are padded. Without the file this step is
#   left out, and the ECO's log says so.
# - the leaf buffer of merge buffer 3's control registers sits 26 to 33 um
#   from 13 of its 30 registers, and its wire there runs on M2 and M3. Those
#   pins reached 67.2 ps at TT against 60, however large the driver (BUFx24)
#   and with a sharp edge at its output (22.8 ps). Such far registers get a
#   leaf buffer of their own beside them, fed from the same parent net, so
#   that they keep the leaf's depth.
#
# eco_clock_plan lists the changes without making them, so that the ECO's
# gate sees them; eco_clock_apply makes them.

# a clock net whose clock buffer loads see more than this at the slow corner
# gets a driver of at least BUFx16f, the size of the top's trunk and root,
# which drive 45 to 240 um of wire at 70 ps or less
set eco_clock_input_limit 150.0
set eco_clock_driver BUFx16f_ASAP7_75t_L
set eco_clock_small {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# a leaf whose register pins pass this at the slow corner is split; the
# pass4ecoc leaf read 67.2 ps at TT and about 70 at SS, and sign-off's limit is
# 60 ps at TT. its registers more than the distance from the driver move to
# the new leaf buffer.
set eco_clock_leaf_limit 58.0
set eco_clock_leaf_far 15.0
set eco_clock_leaf_cell BUFx12_ASAP7_75t_L

# a slow net whose driver is already that large gets a repeater instead: its
# loads more than this far from the driver, on either side of it, move behind
# a BUFx16f halfway to them. in run r6ecoeco2 one BUFx16f drove 144 um of
# wire to the rasterizer's gate pads (261.3 ps of slew at their inputs), and
# the free tree's upper nets reached 249.5 and 164.5 ps over 180 and 118 um.
set eco_clock_repeat_far 40.0

# branches of the top's tree against the partitions' window, by flat timing:
# each clock gate of the top and the free registers' root start a branch.
# in run r6ecoeco2 the top's free registers came 75 ps before the middle of
# the partitions' window and the rasterizer's gated branch 34 ps after it.
# pads are BUFx4 cells, which gave 29.6 to 33.4 ps at SS on short nets there.
set eco_clock_pad_cell BUFx4_ASAP7_75t_L
set eco_clock_pad_delay 30.0
set eco_clock_pad_max 4

proc eco_clock_slew {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max
}

proc eco_clock_arrival {pin_name} {
  get_property [sta::find_pin $pin_name] arrival_max_rise
}

# level buffers straight ahead of a partition's clock pin, nearest first
proc eco_clock_level_chain {block inst_name} {
  set chain {}
  set net [[[$block findInst $inst_name] findITerm clk] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_level* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# the clock net's driver above a pin, or NULL
proc eco_clock_driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  return [[$net getFirstOutput] getInst]
}

proc eco_clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# the branch of a register clock pin: its clock gate, or the free root
# (clktrunk_free), the buffer that drives the pin, and whether a net that
# this round repeats lies on the way up to the top's root buffer
proc eco_clock_branch_of {iterm} {
  set branch ""
  set leaf ""
  set behind 0
  set inst [eco_clock_driver_of $iterm]
  while {$inst ne "NULL"} {
    set name [$inst getName]
    if {[dict exists $::eco_clock_repeated $name]} {
      set behind 1
    }
    if {$leaf eq ""} {
      set leaf $name
    }
    set master [[$inst getMaster] getName]
    if {$branch eq "" && [string match ICG* $master]} {
      set branch $name
    } elseif {$branch eq "" && [string match clktrunk_free* $name]} {
      set branch $name
    }
    if {$name eq "clock_top" || (![string match BUF* $master] && ![string match ICG* $master])} {
      break
    }
    set inst [eco_clock_driver_of [eco_clock_input $inst]]
  }
  return [list $branch $leaf $behind]
}

# pads straight ahead of an input pin, nearest first: buffers named as pads
# whose output net reaches that pin alone
proc eco_clock_pad_chain {iterm} {
  set chain {}
  set inst [eco_clock_driver_of $iterm]
  while {$inst ne "NULL" && [regexp {^(clkbuf_pad|eco_clock_pad)} [$inst getName]]} {
    set loads 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    lappend chain $inst
    set inst [eco_clock_driver_of [$inst findITerm A]]
  }
  return $chain
}

# SLICE_SHIFT gives the change that this round's level-buffer removal makes
# at a slice's clock pin (flat arrivals name the slice in their level column).
# in run r9-eco1 the window was taken before slice 3 lost its level buffer:
# the target came out at 550.8 ps, where the window after the removal put it
# at 535.0 ps, and 21 branches of the top got a pad for the difference.
proc eco_clock_balance_plan {block path slice_shift} {
  global eco_clock_pad_delay eco_clock_pad_max
  set plan {}
  # the partitions' window at the slow corner, and the top's clk sinks
  set partition_min ""
  set partition_max ""
  set top {}
  set arrivals_file [open $path]
  foreach line [split [read $arrivals_file] "\n"] {
    if {[llength $line] != 5 || [lindex $line 0] ne "clk" || [lindex $line 1] ne "slow"} {
      continue
    }
    lassign $line clock corner level pin_name arrival
    if {$level eq "top"} {
      lappend top [list $pin_name $arrival]
    } else {
      if {[dict exists $slice_shift $level]} {
        set arrival [expr {$arrival + [dict get $slice_shift $level]}]
      }
      if {$partition_min eq "" || $arrival < $partition_min} {
        set partition_min $arrival
      }
      if {$partition_max eq "" || $arrival > $partition_max} {
        set partition_max $arrival
      }
    }
  }
  close $arrivals_file
  if {![llength $top] || $partition_min eq ""} {
    utl::error FLW 956 "eco: no clk arrivals at the slow corner for both the top and the partitions in $path"
  }
  set target [expr {($partition_min + $partition_max) / 2.0}]

  # arrivals by branch and by leaf
  set branch_sum [dict create]
  set leaf_sum [dict create]
  set leaf_branch [dict create]
  set behind [dict create]
  set leaf_behind [dict create]
  set outside 0
  foreach entry $top {
    lassign $entry pin_name arrival
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 960 "eco: the clock arrivals name $pin_name, which the top does not have"
    }
    lassign [eco_clock_branch_of [sta::sta_to_db_pin $pin]] branch leaf repeated
    if {$branch eq ""} {
      incr outside
      continue
    }
    dict lappend branch_sum $branch $arrival
    dict lappend leaf_sum $leaf $arrival
    dict set leaf_branch $leaf $branch
    if {$repeated} {
      dict set behind $branch 1
      dict set leaf_behind $leaf 1
    }
  }
  utl::info FLW 961 [format "eco: partitions' window %.1f to %.1f ps at SS, target %.1f ps; %d top sinks in %d branches, %d outside them" \
    $partition_min $partition_max $target [llength $top] [dict size $branch_sum] $outside]

  set shift [dict create]
  dict for {branch arrivals} $branch_sum {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set shift $branch 0.0
    # a branch behind a net that this round repeats waits for the next flat run
    if {[dict exists $behind $branch]} {
      utl::info FLW 962 [format "eco: branch %s at %.1f ps lies behind a repeated net and waits" $branch $mean]
      continue
    }
    set inst [$block findInst $branch]
    set root [eco_clock_input $inst]
    set root_name "$branch/[[$root getMTerm] getName]"
    set delta [expr {$target - $mean}]
    if {$delta > $eco_clock_pad_delay / 2.0} {
      set count [expr {min($eco_clock_pad_max, int(round($delta / $eco_clock_pad_delay)))}]
      lappend plan [list pad $root_name $count $mean $target]
      dict set shift $branch [expr {$count * $eco_clock_pad_delay}]
    } elseif {$delta < -$eco_clock_pad_delay / 2.0} {
      # a pad removed moves the branch earlier by its delay: what is left to
      # move after it is delta - moved + delay, moved being negative. run
      # r9-eco2 added the delay instead of taking it off, so every pad after
      # the first looked like a gain, and branches 15 ps late lost up to
      # three pads (to 456.0 ps against a target of 535.0 ps).
      set moved 0.0
      foreach pad [eco_clock_pad_chain $root] {
        set delay [expr {[eco_clock_arrival [$pad getName]/Y] - [eco_clock_arrival [$pad getName]/A]}]
        if {abs($delta - $moved + $delay) >= abs($delta - $moved)} {
          break
        }
        set moved [expr {$moved - $delay}]
        lappend plan [list unpad [$pad getName] $branch $mean [expr {$mean + $moved}] $target]
      }
      dict set shift $branch $moved
    }
  }

  # leaves of the free registers, which spread over whole pads
  # a leaf waits only if a repeated net lies above it: a repeat moves the
  # sinks below the repeated driver, not the rest of its branch. in run
  # e2eecoeco2 the whole free branch waited behind one repeated net, and two
  # leaves on the other half of its tree, which the first ECO run's upsized
  # driver had made early, stayed 48 ps short of the target at 496.6 ps (the
  # earliest sinks of all levels, 100.7 ps of skew).
  dict for {leaf arrivals} $leaf_sum {
    set branch [dict get $leaf_branch $leaf]
    if {![string match clktrunk_free* $branch] || [dict exists $leaf_behind $leaf] || $leaf eq $branch} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [dict get $shift $branch]}]
    set delta [expr {$target - $mean}]
    if {$delta > $eco_clock_pad_delay} {
      set count [expr {min(3, int(round($delta / $eco_clock_pad_delay)))}]
      set inst [$block findInst $leaf]
      lappend plan [list pad "$leaf/[[[eco_clock_input $inst] getMTerm] getName]" $count $mean $target]
    }
  }
  return $plan
}

proc eco_clock_plan {block} {
  global eco_clock_input_limit eco_clock_driver eco_clock_small
  set plan {}
  set ::eco_clock_repeated [dict create]

  # slow upper nets
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set small [expr {$master in $eco_clock_small}]
    if {!$small && ![string match BUFx16f* $master] && ![string match BUFx24* $master]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set worst [expr {max($worst, [eco_clock_slew $iterm])}]
      }
    }
    if {$worst <= $eco_clock_input_limit} {
      continue
    }
    if {$small} {
      lappend plan [list upsize [$driver getName] $worst]
      continue
    }
    # far loads, split on the axis along which they spread most
    global eco_clock_repeat_far
    set unit [$block getDbUnitsPerMicron]
    lassign [$driver getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $eco_clock_repeat_far * $unit} {
        lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$x - $dx}] [expr {$y - $dy}]]
      }
    }
    if {![llength $far]} {
      continue
    }
    set xs {}
    set ys {}
    foreach load $far {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    foreach side {-1 1} {
      set group {}
      foreach load $far {
        if {($side < 0) == ([lindex $load $axis] < 0)} {
          lappend group [lindex $load 0]
        }
      }
      if {[llength $group]} {
        lappend plan [list repeat [$driver getName] $worst $group]
        dict set ::eco_clock_repeated [$driver getName] 1
      }
    }
  }

  # leaves with far registers
  global eco_clock_leaf_limit eco_clock_leaf_far
  set unit [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [[$driver findITerm A] getNet] eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set worst 0.0
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set slew [eco_clock_slew $iterm]
      set worst [expr {max($worst, $slew)}]
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $eco_clock_leaf_far * $unit} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$worst > $eco_clock_leaf_limit && [llength $far] >= 2} {
      lappend plan [list split [$driver getName] $worst $far]
    }
  }

  # slices one block, clocked alike
  # the four slices are one hardened block, so their clock pins should be
  # reached at the same time. the level buffer nearest a slice pin goes when
  # the pin's arrival at the slow corner, less the buffer's own delay from
  # its input, lies nearer the earliest slice pin than it does now.
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qcu_slice"} {
      lappend slices [$inst getName]
    }
  }
  if {[llength $slices] != 4} {
    utl::error FLW 950 "eco: expected four slices, found [llength $slices]"
  }
  set slice_shift [dict create]
  set earliest ""
  foreach name $slices {
    set arrival [eco_clock_arrival $name/clk]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  foreach name $slices {
    set chain [eco_clock_level_chain $block $name]
    if {![llength $chain]} {
      continue
    }
    set arrival [eco_clock_arrival $name/clk]
    set nearest [lindex $chain 0]
    set without [expr {$arrival - ([eco_clock_arrival [$nearest getName]/Y] - [eco_clock_arrival [$nearest getName]/A])}]
    if {abs($without - $earliest) < abs($arrival - $earliest)} {
      lappend plan [list unbuffer [$nearest getName] $name $arrival $without $earliest]
      dict set slice_shift $name [expr {$without - $arrival}]
    }
  }
  # the top's registers against the partitions', by flat timing, with the
  # slices' pins where the level-buffer removal above puts them
  # the arrivals describe the database before this ECO's first round, so the
  # step is taken once for each file (its checksum is kept in the results)
  set ::eco_clock_arrivals_key ""
  set ::eco_clock_done_file $::env(RESULTS_DIR)/eco_clock_done.txt
  if {[info exists ::env(QCU_ECO_CLOCK_ARRIVALS)] && $::env(QCU_ECO_CLOCK_ARRIVALS) ne ""} {
    set ::eco_clock_arrivals_key [lindex [exec md5sum $::env(QCU_ECO_CLOCK_ARRIVALS)] 0]
  }
  set arrivals_done 0
  if {$::eco_clock_arrivals_key ne "" && [file exists $::eco_clock_done_file]} {
    set done_in [open $::eco_clock_done_file]
    set arrivals_done [expr {[string trim [read $done_in]] eq $::eco_clock_arrivals_key}]
    close $done_in
  }
  # whether the clock moved in this ECO: a round whose arrivals came from
  # before it must not size delay cells by flat slacks from before it either
  set ::eco_clock_moved $arrivals_done
  if {$arrivals_done} {
    utl::info FLW 959 "eco: the flat clock arrivals were used in an earlier round, the top's branches stand"
  } elseif {$::eco_clock_arrivals_key ne ""} {
    set plan [concat $plan [eco_clock_balance_plan $block $::env(QCU_ECO_CLOCK_ARRIVALS) $slice_shift]]
  } else {
    utl::info FLW 957 "eco: no flat clock arrivals given, the top's branches are left as they are"
  }

  foreach step $plan {
    if {[lindex $step 0] in {repeat pad unpad unbuffer}} {
      set ::eco_clock_moved 1
    }
  }
  return $plan
}

# a new clock buffer PREFIX_N of MASTER on the net PARENT, driving the pins
# of ITERMS from its own net PREFIX_net_N, at X Y; PARENT's wire is left to
# the caller
proc eco_clock_new_buffer {block master prefix parent iterms x y} {
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc eco_clock_apply {block plan} {
  global eco_clock_driver
  set db [ord::get_db]
  # the checksum goes into the results with the round's database, once its
  # route has ended (flow/eco_timing.tcl), so that a round started again
  # takes the step again
  if {$::eco_clock_arrivals_key ne ""} {
    dict set ::eco_done_files $::eco_clock_done_file $::eco_clock_arrivals_key
  }
  foreach step $plan {
    set kind [lindex $step 0]
    if {$kind eq "upsize"} {
      lassign $step kind inst_name worst
      set inst [$block findInst $inst_name]
      utl::info FLW 951 [format "eco: clock driver %s from %s to %s, %.1f ps at its buffer loads" \
        $inst_name [[$inst getMaster] getName] $eco_clock_driver $worst]
      $inst swapMaster [$db findMaster $eco_clock_driver]
    } elseif {$kind eq "split"} {
      global eco_clock_leaf_cell
      lassign $step kind driver_name worst far
      set driver [$block findInst $driver_name]
      set parent [[$driver findITerm A] getNet]
      set x_sum 0.0
      set y_sum 0.0
      set iterms {}
      foreach pin_name $far {
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
        lappend iterms $iterm
        lassign [[$iterm getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set buffer [eco_clock_new_buffer $block $eco_clock_leaf_cell eco_clock_leaf $parent $iterms \
        [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]]
      # the old leaf's wire still reaches the moved pins
      set old_leaf [[$driver findITerm Y] getNet]
      if {[$old_leaf getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_leaf getWire]
      }
      utl::info FLW 955 [format "eco: leaf %s split, %d registers more than %.0f um away to %s, %.1f ps at its registers" \
        $driver_name [llength $far] $::eco_clock_leaf_far [$buffer getName] $worst]
    } elseif {$kind eq "repeat"} {
      # far loads of a slow net behind a repeater halfway to them
      lassign $step kind driver_name worst group
      set driver [$block findInst $driver_name]
      set net [[$driver findITerm Y] getNet]
      lassign [$driver getLocation] dx dy
      set x_sum 0.0
      set y_sum 0.0
      set iterms {}
      foreach pin_name $group {
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
        lappend iterms $iterm
        lassign [$iterm getAvgXY] found x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set count [llength $group]
      set buffer [eco_clock_new_buffer $block $eco_clock_driver eco_clock_repeat $net $iterms \
        [expr {($dx + $x_sum / $count) / 2.0}] [expr {($dy + $y_sum / $count) / 2.0}]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 963 [format "eco: %d loads of %s more than %.0f um away behind repeater %s, %.1f ps at its buffer loads" \
        $count $driver_name $::eco_clock_repeat_far [$buffer getName] $worst]
    } elseif {$kind eq "pad"} {
      global eco_clock_pad_cell
      lassign $step kind pin_name count mean target
      set unit [$block getDbUnitsPerMicron]
      for {set index 0} {$index < $count} {incr index} {
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $eco_clock_pad_cell -net [[$iterm getNet] getName] -load_pins [list [sta::find_pin $pin_name]] \
          -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
          -buffer_name eco_clock_pad -net_name eco_clock_pad_net
      }
      utl::info FLW 964 [format "eco: %d pads ahead of %s, mean %.1f ps to about %.1f ps, target %.1f ps" \
        $count $pin_name $mean [expr {$mean + $count * $::eco_clock_pad_delay}] $target]
    } elseif {$kind eq "unpad"} {
      # a pad ahead of a branch root: its one load goes to its input net
      lassign $step kind inst_name branch mean without target
      set inst [$block findInst $inst_name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      foreach iterm $loads {
        $iterm connect $input
      }
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      utl::info FLW 958 [format "eco: pad %s ahead of branch %s removed, mean %.1f ps to about %.1f ps, target %.1f ps" \
        $inst_name $branch $mean $without $target]
    } elseif {$kind eq "unbuffer"} {
      lassign $step kind inst_name slice arrival without earliest
      set inst [$block findInst $inst_name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      # the buffer's output net reaches the slice pin only
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ne "$slice/clk"} {
          utl::error FLW 952 "eco: level buffer $inst_name drives more than $slice/clk"
        }
      }
      set pin [[$block findInst $slice] findITerm clk]
      $pin disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      $pin connect $input
      # the merged net is routed again from its driver
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      utl::info FLW 953 [format "eco: level buffer %s ahead of %s removed, %.1f ps to about %.1f ps, earliest slice %.1f ps" \
        $inst_name $slice $arrival $without $earliest]
    } else {
      utl::error FLW 954 "eco: unknown clock step $kind"
    }
  }
}
