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
