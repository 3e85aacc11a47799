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
#   up to 14.9 ps in flat timing. With the flat clock arrivals given
#   (QCU_ECO_CLOCK_ARRIVALS, written by make clock-insertion), the level
#   buffer nearest the top's register root goes while the top's latest
#   register at SS is later than every partition register and would lie
#   nearer the latest partition register without it.
#   Without the file this step is left out, and the ECO's log says so.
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

proc eco_clock_plan {block} {
  global eco_clock_input_limit eco_clock_driver eco_clock_small
  set plan {}

  # slow upper nets
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni $eco_clock_small} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set worst [expr {max($worst, [eco_clock_slew $iterm])}]
      }
    }
    if {$worst > $eco_clock_input_limit} {
      lappend plan [list upsize [$driver getName] $worst]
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

  # the top's registers against the partitions', by flat timing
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
    utl::info FLW 959 "eco: the flat clock arrivals were used in an earlier round, the top's level buffers stand"
  } elseif {$::eco_clock_arrivals_key ne ""} {
    set top_latest ""
    set partition_latest ""
    set arrivals_file [open $::env(QCU_ECO_CLOCK_ARRIVALS)]
    foreach line [split [read $arrivals_file] "\n"] {
      if {[llength $line] != 5 || [lindex $line 0] ne "clk" || [lindex $line 1] ne "slow"} {
        continue
      }
      set arrival [lindex $line 4]
      if {[lindex $line 2] eq "top"} {
        if {$top_latest eq "" || $arrival > $top_latest} {
          set top_latest $arrival
        }
      } elseif {$partition_latest eq "" || $arrival > $partition_latest} {
        set partition_latest $arrival
      }
    }
    close $arrivals_file
    if {$top_latest eq "" || $partition_latest eq ""} {
      utl::error FLW 956 "eco: no clk arrivals at the slow corner for both the top and the partitions in $::env(QCU_ECO_CLOCK_ARRIVALS)"
    }
    set root_net [[[$block findInst clock_top] findITerm A] getNet]
    set latest $top_latest
    while {$latest > $partition_latest && [$root_net getFirstOutput] ne "NULL"} {
      set pad [[$root_net getFirstOutput] getInst]
      if {![string match clkbuf_level* [$pad getName]]} {
        break
      }
      set delay [expr {[eco_clock_arrival [$pad getName]/Y] - [eco_clock_arrival [$pad getName]/A]}]
      if {abs($latest - $delay - $partition_latest) >= abs($latest - $partition_latest)} {
        break
      }
      lappend plan [list unpad [$pad getName] $latest [expr {$latest - $delay}] $partition_latest]
      set latest [expr {$latest - $delay}]
      set root_net [[$pad findITerm A] getNet]
    }
  } else {
    utl::info FLW 957 "eco: no flat clock arrivals given, the top's level buffers are left as they are"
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
    }
  }
  foreach step $plan {
    if {[lindex $step 0] in {unpad unbuffer}} {
      set ::eco_clock_moved 1
    }
  }
  return $plan
}

proc eco_clock_apply {block plan} {
  global eco_clock_driver
  set db [ord::get_db]
  if {$::eco_clock_arrivals_key ne ""} {
    set done_out [open $::eco_clock_done_file w]
    puts $done_out $::eco_clock_arrivals_key
    close $done_out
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
      foreach pin_name $far {
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
        lassign [[$iterm getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      set index 0
      while {[$block findInst eco_clock_leaf_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [$db findMaster $eco_clock_leaf_cell] eco_clock_leaf_$index]
      set leaf [odb::dbNet_create $block eco_clock_leaf_net_$index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $leaf
      foreach pin_name $far {
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
        $iterm disconnect
        $iterm connect $leaf
      }
      # the old leaf's wire still reaches the moved pins
      set old_leaf [[$driver findITerm Y] getNet]
      if {[$old_leaf getWire] ne "NULL"} {
        odb::dbWire_destroy [$old_leaf getWire]
      }
      $buffer setLocation [expr {round($x_sum / [llength $far])}] [expr {round($y_sum / [llength $far])}]
      $buffer setPlacementStatus PLACED
      utl::info FLW 955 [format "eco: leaf %s split, %d registers more than %.0f um away to %s, %.1f ps at its registers" \
        $driver_name [llength $far] $::eco_clock_leaf_far [$buffer getName] $worst]
    } elseif {$kind eq "unpad"} {
      # a level buffer ahead of the top's register root: its loads go to its
      # input net
      lassign $step kind inst_name latest without partition_latest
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
      utl::info FLW 958 [format "eco: level buffer %s ahead of the top's registers removed, latest top register %.1f ps to about %.1f ps, latest partition register %.1f ps" \
        $inst_name $latest $without $partition_latest]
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
