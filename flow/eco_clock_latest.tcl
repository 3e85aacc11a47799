# partition clock ECO, sourced by flow/eco_timing.tcl (QCU_ECO_CLOCK_TCL)
#
# The routed slice of run r6eco spread its clock sinks over 91.8 ps at SS
# (245.4 to 337.1 ps, extracted parasitics), and through both levels its
# latest registers, the write-back lane maps behind the two map gates, stood
# at 605.9 ps against 600. The tree step balances by a placement estimate,
# and the routed map branches came 30 ps later than it said (Rebuild, Where
# the partitions' spread comes from).
#
# Here the buffers on the path to the latest sink are tried one size up, one
# at a time, by the timer with the routed parasitics; the size that brings
# the latest sink earliest stays, as long as the earliest sink does not move
# earlier, and the next latest path is tried, until no size gains. A larger
# master keeps the cell's nets, so the timer reads the same wires; the ECO
# then routes the cell's nets again. Clock gates and the two trunk buffers
# are left as they are: their input nets reach every branch, and routing
# such a net again moved every branch at once (run r6t). On the routed slice
# of r6eco a scratch session found 337.1 to 324.5 ps from four buffers of
# the map gates' trees.
#
# eco_clock_plan lists the changes without making them, so that the ECO's
# gate sees them; eco_clock_apply makes them.

set eco_clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco_clock_gain 0.5
set eco_clock_steps 12

# register and memory clock pins
proc eco_clock_sinks {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      set names CLK
    } elseif {[$master isBlock]} {
      set names {clk rclk wclk}
    } else {
      continue
    }
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::find_pin "[$inst getName]/$name"]
      }
    }
  }
  return $pins
}

# the earliest and latest sink at the slow corner, and the latest one
proc eco_clock_range {pins} {
  set low ""
  set high ""
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
      set latest $pin
    }
  }
  return [list $low $high $latest]
}

# buffers from a sink up to its clock gate or trunk buffer
proc eco_clock_path {pin} {
  global eco_clock_sizes
  set path {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni $eco_clock_sizes || [string match clktrunk_* [$driver getName]]} {
      break
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  return $path
}

proc eco_clock_plan {block} {
  global eco_clock_sizes eco_clock_gain eco_clock_steps
  set db [ord::get_db]
  set pins [eco_clock_sinks $block]
  set plan {}
  set kept {}
  lassign [eco_clock_range $pins] low high latest
  set start $high
  for {set step 0} {$step < $eco_clock_steps} {incr step} {
    set best ""
    set best_high $high
    foreach inst [eco_clock_path $latest] {
      set master [$inst getMaster]
      set size [lsearch $eco_clock_sizes [$master getName]]
      if {$size == [llength $eco_clock_sizes] - 1} {
        continue
      }
      set larger [lindex $eco_clock_sizes [expr {$size + 1}]]
      $inst swapMaster [$db findMaster $larger]
      lassign [eco_clock_range $pins] trial_low trial_high
      $inst swapMaster $master
      if {$trial_low >= $low - $eco_clock_gain && $trial_high < $best_high - $eco_clock_gain} {
        set best [list $inst $master $larger]
        set best_high $trial_high
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst master larger
    $inst swapMaster [$db findMaster $larger]
    lappend kept [list $inst $master]
    lappend plan [list size [$inst getName] [$master getName] $larger $high $best_high]
    lassign [eco_clock_range $pins] low high latest
  }
  # the plan is made by eco_clock_apply
  foreach entry [lreverse $kept] {
    lassign $entry inst master
    $inst swapMaster $master
  }
  utl::info FLW 971 [format "eco: clock sinks %.1f to %.1f ps at SS, %d buffers to size, latest about %.1f ps" \
    $low $start [llength $plan] $high]
  set ::eco_clock_moved [expr {[llength $plan] > 0}]
  return $plan
}

proc eco_clock_apply {block plan} {
  set db [ord::get_db]
  foreach step $plan {
    lassign $step kind inst_name master larger high now
    [$block findInst $inst_name] swapMaster [$db findMaster $larger]
    utl::info FLW 972 [format "eco: clock buffer %s from %s to %s, latest sink %.1f ps to about %.1f ps" \
      $inst_name $master $larger $high $now]
  }
}
