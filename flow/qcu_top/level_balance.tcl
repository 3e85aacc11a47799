# level balance
# a partition's registers sit its own insertion (QCU_PARTITION_LATENCY, ps at
# the slow corner, written with its views) behind its clock pin. each branch
# that falls short of the latest one gets buffers ahead of it: a partition on
# its pin, the top's own registers ahead of their root buffer.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set latency [dict create {*}$::env(QCU_PARTITION_LATENCY)]

proc level_arrival {pin_name} {
  return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

# stray sinks
# The tree builder hung three register-file flops on a leaf 77 um away (run
# pass3b, 152 ps of clock slew at TT). A sink more than 30 um from its leaf
# buffer moves to the nearest leaf of the same tree, whose delay is alike.
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root] && [$net getFirstOutput] ne "NULL"} {
    dict lappend leaves $root $net
  }
}
set moved 0
dict for {root nets} $leaves {
  set drivers {}
  foreach net $nets {
    lappend drivers [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
  }
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) <= 30 * $unit} {
        continue
      }
      set nearest $net
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      foreach entry $drivers {
        lassign $entry other other_x other_y
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_distance < $distance} {
          set nearest $other
          set distance $other_distance
        }
      }
      if {$nearest ne $net} {
        $iterm disconnect
        $iterm connect $nearest
        incr moved
      }
    }
  }
}
utl::info FLW 923 "clock: $moved stray sinks moved to a nearer leaf"
estimate_parasitics -placement

# port registers
# Sign-off holds every register on a port path within 50 ps of their mean
# clock arrival, and the core reset synchronizer's first stage sat 58 ps
# behind it (run pass3b, SS). A register more than 40 ps off moves to the leaf
# within 40 um whose registers' arrival is nearest the mean, if that gains
# 15 ps or more.
proc level_leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [level_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}
# registers straight behind an input or ahead of an output, through buffers
# and delay cells only
proc level_port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk apb_pclk} || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term [[$iterm getMTerm] getName]
        if {$forward ? ![$iterm isInputSignal] : [$iterm getIoType] ne "OUTPUT"} {
          continue
        }
        if {[regexp {^(SDF|DFF)} $master]} {
          if {!$forward || $term eq "D"} {
            dict set found [$inst getName] [$inst findITerm CLK]
          }
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set next [expr {$forward ? [[$inst getFirstOutput] getNet] : [[$inst findITerm A] getNet]}]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        }
      }
    }
  }
  return $found
}
set port_registers [level_port_registers $block]
set arrivals [dict create]
dict for {name iterm} $port_registers {
  dict set arrivals $name [level_arrival $name/CLK]
}
set port_mean [expr {[tcl::mathop::+ 0.0 {*}[dict values $arrivals]] / max(1, [dict size $arrivals])}]
set leaf_arrivals [dict create]
dict for {root nets} $leaves {
  foreach net $nets {
    set arrival [level_leaf_arrival $net]
    if {$arrival ne ""} {
      dict set leaf_arrivals [$net getName] $arrival
    }
  }
}
set moved 0
dict for {name iterm} $port_registers {
  set arrival [dict get $arrivals $name]
  set net [$iterm getNet]
  if {[string match u_reset* $name]} {
    utl::info FLW 926 [format "clock: %s at %.1f ps, port mean %.1f ps" $name $arrival $port_mean]
  }
  if {abs($arrival - $port_mean) <= 40.0 || ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set best $net
  set best_offset [expr {abs($arrival - $port_mean) - 15.0}]
  foreach other [dict get $leaves $root] {
    lassign [[[$other getFirstOutput] getInst] getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > 40 * $unit || ![dict exists $leaf_arrivals [$other getName]]} {
      continue
    }
    set offset [expr {abs([dict get $leaf_arrivals [$other getName]] - $port_mean)}]
    if {$offset < $best_offset} {
      set best $other
      set best_offset $offset
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::info FLW 924 [format "clock: %s from %.1f ps to a leaf at %.1f ps, port mean %.1f ps" \
      $name $arrival [dict get $leaf_arrivals [$best getName]] $port_mean]
  }
}
utl::info FLW 925 "clock: [dict size $port_registers] port registers, $moved moved nearer their mean"
estimate_parasitics -placement

# the clock port behind a net, through buffers and clock gates
proc level_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# the top's own sinks of clk
set own_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in {qcu_slice qcu_hub}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"
        && ([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]])
        && [level_clock_port [$iterm getNet]] eq "clk"} {
      lappend own_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
proc level_own_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [level_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {[llength $own_pins] == 0} {
  error "clock: no top register on clk"
}

set branches [dict create]
foreach inst_name {u_slice0 u_slice1 u_slice2 u_slice3 u_hub} {
  set master [[[$block findInst $inst_name] getMaster] getName]
  dict set branches $inst_name [list $inst_name/clk [dict get $latency $master]]
}
dict set branches own [list clock_top/A 0.0]

proc level_value {name branch own_pins} {
  lassign $branch pin offset
  if {$name eq "own"} {
    return [level_own_mean $own_pins]
  }
  return [expr {[level_arrival $pin] + $offset}]
}

estimate_parasitics -placement
set values [dict create]
dict for {name branch} $branches {
  dict set values $name [level_value $name $branch $own_pins]
}
set latest [tcl::mathfunc::max {*}[dict values $values]]

set added 0
dict for {name branch} $branches {
  set value [dict get $values $name]
  set step 20.0
  set pin [lindex $branch 0]
  lassign [split $pin /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
  for {set count 0} {$count < 16 && $latest - $value > $step / 2} {incr count} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [qcu_pins [list $pin]] \
      -location $location -buffer_name clkbuf_level -net_name clknet_level
    estimate_parasitics -placement
    set before $value
    set value [level_value $name $branch $own_pins]
    set step [expr {max($value - $before, 1.0)}]
    incr added
  }
  utl::info FLW 921 [format "clock: level branch %s at %.1f ps, padded to %.1f ps" $name [dict get $values $name] $value]
}
utl::info FLW 922 [format "clock: %d level buffers, latest branch %.1f ps" $added $latest]
detailed_placement
estimate_parasitics -placement
