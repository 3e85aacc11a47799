read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# chain lengths
set chain_file [open $::env(SCAN_CHAINS) r]
set chains {}
set current -1
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> index length]} {
    set current $index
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

# lengths for the testbench
set length_file [open $::env(SCAN_LENGTHS) w]
dict for {index chain} $chains {
  puts $length_file "+length$index=[dict get $chain length]"
}
close $length_file

# cells without signal pins (tap cells) have no model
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
