# scan chain stitching
# flops are sorted by the clock net that reaches them and then by place, and
# the list is cut into chains of equal length, so that a chain crosses from one
# clock branch to another only a few times and shift hold stays cheap. within
# a chain the flops of each clock net are visited in columns 10 um wide,
# alternately south and north. ties are broken by name, so a given placement
# always gives the same chains.
set block [ord::get_db_block]
set chain_count 8
set column_width [expr {10 * [$block getDbUnitsPerMicron]}]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

proc scan_is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    lassign [$inst getLocation] x y
    lappend flops [list $clock_name $x $y [$inst getName] $inst]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: only $total scan flops for $chain_count chains"
}

# order by clock net, then column, then alternately up and down the column
set ordered {}
foreach flop $flops {
  lassign $flop clock_name x y name
  set column [expr {$x / $column_width}]
  set height [expr {$column % 2 ? -$y : $y}]
  lappend ordered [list $clock_name $column $height $name [lindex $flop 4]]
}
set ordered [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $ordered]]]]

set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set first [expr {$i * $total / $chain_count}]
  set last [expr {($i + 1) * $total / $chain_count - 1}]
  set order [lrange $ordered $first $last]

  # a chain never ends on a synchronizer's first stage
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [regexp {(^|[./])stage1\M} [lindex $order $end 3]]} {
    set order [linsert [lreplace $order $end $end] [expr {$end - 1}] [lindex $order $end]]
    incr end -1
    if {$end == 0} {
      error "scan: chain $i holds only synchronizer first stages"
    }
  }
  lappend chains $order
}

# stitch
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set i 0} {$i < $chain_count} {incr i} {
  set order [lindex $chains $i]

  set net [scan_port_net $block "scan_in\[$i\]"]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$i"]
    [$block findBTerm "scan_in\[$i\]"] connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  puts $list_file "chain $i scan_in\[$i\] scan_out\[$i\] [llength $order]"
  foreach flop $order {
    set inst [lindex $flop 4]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
    puts $list_file [string map {\\ {}} [$inst getName]]
  }

  # hand the scan_out port, or its output buffer, from the RTL's tie to the last flop
  set bterm [$block findBTerm "scan_out\[$i\]"]
  set tied [$bterm getNet]
  set sink $bterm
  set driver [$tied getFirstOutput]
  if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    set sink [[$driver getInst] findITerm A]
    set tied [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
  if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tied
  }
}
close $list_file
utl::info FLW 902 "scan: $total flops stitched into $chain_count chains"
