# memory clock pins
# the tree builder puts every macro on a tree of its own, clocked well ahead of
# the registers. their clock pins are taken off the net here and hung on the
# ungated register tree by clock_post.tcl.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 903 "clock: [llength $::memory_clock_pins] memory clock pins taken off the tree"

# clock trunk
# the tree builder hangs clock gates on a separate tree three buffers deep and
# balances it coarsely against the free registers. instead every gate is
# driven straight from one trunk buffer, and the free registers get a root
# buffer of their own. only the nets below those are handed to the tree
# builder, and clock_post.tcl evens out the branches.
set clock_net [[$block findBTerm clk] getNet]
set gate_pins {}
set free_pins {}
set gate_nets {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $pin_name
    lappend gate_nets [[$inst findITerm GCLK] getNet]
  } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend free_pins $pin_name
  } else {
    error "clock: [$inst getName] ([[$inst getMaster] getName]) on the clock net is neither a gate nor a register"
  }
}
if {[llength $gate_pins] == 0 || [llength $free_pins] == 0} {
  error "clock: found [llength $gate_pins] gates and [llength $free_pins] free registers on $clock_net"
}

# pins by their database names, which keep the escapes that patterns would eat
proc qcu_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins [sta::find_pin $name]
  }
  return $pins
}

proc qcu_pin_centre {pins} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [split $pin /] inst_name term_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm $term_name] getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $pins]
  return [list [expr {$x_sum / $count / $unit}] [expr {$y_sum / $count / $unit}]]
}

set trunk_cell BUFx16f_ASAP7_75t_L
insert_buffer -buffer_cell $trunk_cell -net [$clock_net getName] \
  -load_pins [qcu_pins $gate_pins] -location [qcu_pin_centre $gate_pins] \
  -buffer_name clktrunk_gates -net_name clknet_trunk_gates
insert_buffer -buffer_cell $trunk_cell -net [$clock_net getName] \
  -load_pins [qcu_pins $free_pins] -location [qcu_pin_centre $free_pins] \
  -buffer_name clktrunk_free -net_name clknet_trunk_free
estimate_parasitics -placement

# the tool appends a number to the names given
lassign [split [lindex $free_pins 0] /] inst_name term_name
set free_net [[[$block findInst $inst_name] findITerm $term_name] getNet]
set ::clock_free_root [[[$free_net getFirstOutput] getInst] getName]
set ::clock_tree_nets [list [$free_net getName]]
foreach net $gate_nets {
  lappend ::clock_tree_nets [$net getName]
}
utl::info FLW 905 "clock: trunk drives [llength $gate_pins] gates, free root drives [llength $free_pins] registers"
