# scan chain stitching
# flops are sorted by the clock net that reaches them and then by place, and
# the list is cut into chains of equal length, so that a chain crosses from one
# clock net to another only a few times. within a chain the clock nets are
# visited in columns 20 um wide by their mean place, and the flops of each net
# in columns 10 um wide, alternately south and north. ties are broken by name,
# so a given placement always gives the same chains.
# the chains are stitched once after global placement, by the gate nets, and
# again by clock_post.tcl once the tree is built. only then are the clock nets
# the leaves, and a shift path from a flop to the next one on its own leaf
# needs no hold cell at the fast corner.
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

# the clock port behind a clock net, through buffers and clock gates
proc scan_clock_port {net} {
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
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# a level with an APB domain gives it one chain of its own, the last
set apb_chain [expr {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"}]

set flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    lassign [$inst getLocation] x y
    set port [scan_clock_port $clock]
    if {$port eq "clk" || ($port eq "" && !$apb_chain)} {
      lappend flops [list $clock_name $x $y [$inst getName] $inst]
    } elseif {$apb_chain && $port eq "apb_pclk"} {
      lappend apb_flops [list $clock_name $x $y [$inst getName] $inst]
    } else {
      error "scan: [$inst getName] is clocked from '$port', which no chain serves"
    }
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: only $total scan flops for $chain_count chains"
}
if {$apb_chain && [llength $apb_flops] == 0} {
  error "scan: the APB chain has no flops"
}

# order by clock net, then column, then alternately up and down the column
proc scan_order {flops column_width} {
  array set count {}
  array set x_sum {}
  array set y_sum {}
  foreach flop $flops {
    lassign $flop clock_name x y
    if {![info exists count($clock_name)]} {
      set count($clock_name) 0
      set x_sum($clock_name) 0.0
      set y_sum($clock_name) 0.0
    }
    incr count($clock_name)
    set x_sum($clock_name) [expr {$x_sum($clock_name) + $x}]
    set y_sum($clock_name) [expr {$y_sum($clock_name) + $y}]
  }
  set ranks {}
  foreach clock_name [array names count] {
    set column [expr {int($x_sum($clock_name) / $count($clock_name) / (2 * $column_width))}]
    set height [expr {$y_sum($clock_name) / $count($clock_name)}]
    lappend ranks [list $clock_name $column [expr {$column % 2 ? -$height : $height}]]
  }
  set rank [dict create]
  set index 0
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 [lsort -index 0 $ranks]]] {
    dict set rank [lindex $entry 0] $index
    incr index
  }
  set ordered {}
  foreach flop $flops {
    lassign $flop clock_name x y name
    set column [expr {$x / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list [dict get $rank $clock_name] $column $height $name [lindex $flop 4]]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $ordered]]]]
}
set ordered [scan_order $flops $column_width]

set chains {}
for {set i 0} {$i < $chain_count + $apb_chain} {incr i} {
  if {$i == $chain_count} {
    set order [scan_order $apb_flops $column_width]
  } else {
    set first [expr {$i * $total / $chain_count}]
    set last [expr {($i + 1) * $total / $chain_count - 1}]
    set order [lrange $ordered $first $last]
  }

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
for {set i 0} {$i < $chain_count + $apb_chain} {incr i} {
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
  if {$sink eq $bterm} {
    # the port was tied, so port buffering passed it over. it gets its own
    # buffer here, since a port must not meet a flop's output net directly.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$i"]
    set port_net [odb::dbNet_create $block "scan_out_port_$i"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      lassign [[lindex [$order end] 4] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $port_net
  }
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
utl::info FLW 902 "scan: [expr {$total + [llength $apb_flops]}] flops stitched into [expr {$chain_count + $apb_chain}] chains"
