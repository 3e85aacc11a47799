read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# chain lengths
set chain_file [open $::env(SCAN_CHAINS) r]
set chains {}
set current -1
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> index port_in port_out length]} {
    if {$port_in != $port_out} {
      error "scan: chain $index enters at scan_in\[$port_in\] and leaves at scan_out\[$port_out\]"
    }
    set current $index
    dict set chains $index port $port_in
    dict set chains $index length $length
    dict set chains $index flops {}
  } elseif {$current >= 0 && $line ne ""} {
    dict with chains $current {
      lappend flops $line
    }
  } else {
    error "scan: cannot read line '$line' of $::env(SCAN_CHAINS)"
  }
}
close $chain_file

set listed 0
dict for {index chain} $chains {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    error "scan: chain $index lists [llength [dict get $chain flops]] flops, header says [dict get $chain length]"
  }
  incr listed [dict get $chain length]
}

# every scan flop must sit on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $listed} {
  error "scan: $scan_flops scan flops in the database, $listed on chains"
}

# broken copies for the failure runs: "open N" leaves the scan input of the
# middle flop of chain N unconnected, "bypass N" feeds the flop after it from
# the flop before it, so the chain is one flop short
proc find_flop {block name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "scan: no instance $name"
}

if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  lassign $::env(SCAN_BREAK) kind index
  set flops [dict get $chains $index flops]
  set middle [expr {[llength $flops] / 2}]
  set victim [find_flop $block [lindex $flops $middle]]
  switch $kind {
    open {
      [$victim findITerm SI] disconnect
    }
    bypass {
      set next [[find_flop $block [lindex $flops [expr {$middle + 1}]]] findITerm SI]
      set previous [[$victim findITerm SI] getNet]
      $next disconnect
      $next connect $previous
    }
    default {
      error "scan: unknown break $kind"
    }
  }
  puts "scan: chain $index broken ($kind) at [$victim getName]"
}

# clock port of a chain's first flop, through the clock tree and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# lengths, ports and clocks for the testbench
set length_file [open $::env(SCAN_LENGTHS) w]
dict for {index chain} $chains {
  set first [find_flop $block [lindex [dict get $chain flops] 0]]
  set clock [clock_port [[$first findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port found for chain $index"
  }
  puts $length_file "+length$index=[dict get $chain length] +port$index=[dict get $chain port] +clock$index=$clock"
}
close $length_file

# port-only stand-ins for hardened blocks, outputs driven low
set stand_in_file [open $::env(SCAN_STAND_IN_FILE) w]
foreach name $::env(SCAN_STAND_INS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no master $name for a stand-in"
  }
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $port -> port bit
    dict lappend buses $port [list $bit [string tolower [$mterm getIoType]]]
  }
  set declarations {}
  set ties {}
  dict for {bus bits} $buses {
    set direction [lsort -unique [lmap bit $bits {lindex $bit 1}]]
    set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
    set width [llength $indices]
    if {[llength $direction] != 1 || $direction ni {input output}} {
      error "scan: port $bus of $name is neither an input nor an output"
    }
    if {$indices eq {-1}} {
      set range ""
    } elseif {[lindex $indices 0] == 0 && [lindex $indices end] == $width - 1} {
      set range "\[[expr {$width - 1}]:0\] "
    } else {
      error "scan: bus $bus of $name does not run from 0 to [expr {$width - 1}]"
    }
    lappend declarations "  $direction $range$bus;"
    if {$direction eq "output"} {
      lappend ties "  assign $bus = '0;"
    }
  }
  puts $stand_in_file "module $name ([join [dict keys $buses] {, }]);"
  puts $stand_in_file [join $declarations \n]
  puts $stand_in_file [join $ties \n]
  puts $stand_in_file "endmodule"
}
close $stand_in_file

# cells without signal pins (tap, fill and decap cells) have no model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: [dict size $chains] chains, $listed flops, netlist $::env(SCAN_NETLIST)"
