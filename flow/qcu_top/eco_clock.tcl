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
# eco_clock_plan lists the changes without making them, so that the ECO's
# gate sees them; eco_clock_apply makes them.

# a clock net whose clock buffer loads see more than this at the slow corner
# gets a driver of at least BUFx16f, the size of the top's trunk and root,
# which drive 45 to 240 um of wire at 70 ps or less
set eco_clock_input_limit 150.0
set eco_clock_driver BUFx16f_ASAP7_75t_L
set eco_clock_small {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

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
  return $plan
}

proc eco_clock_apply {block plan} {
  global eco_clock_driver
  set db [ord::get_db]
  foreach step $plan {
    set kind [lindex $step 0]
    if {$kind eq "upsize"} {
      lassign $step kind inst_name worst
      set inst [$block findInst $inst_name]
      utl::info FLW 951 [format "eco: clock driver %s from %s to %s, %.1f ps at its buffer loads" \
        $inst_name [[$inst getMaster] getName] $eco_clock_driver $worst]
      $inst swapMaster [$db findMaster $eco_clock_driver]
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
