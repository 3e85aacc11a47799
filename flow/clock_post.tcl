set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# clock sinks below a net, through the tree's buffers
proc qcu_tree_walk {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # dummy loads have no output net
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $sinks $buffers]
}

proc qcu_is_leaf {buffer} {
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# memory clock pins onto the free tree
# each memory gets a buffer of its own beside its pins, fed from the net above
# the nearest free leaf buffer. it is then clocked with the registers, and its
# 25 fF pins stay off the leaf nets. gated leaves are never used.
set free_net [$block findNet [lindex $::clock_tree_nets 0]]
lassign [qcu_tree_walk $free_net] free_sinks free_buffers
set memories [dict create]
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend memories $inst_name $pin_name
}
foreach inst_name [dict keys $memories] {
  set inst [$block findInst $inst_name]
  set x_sum 0
  set y_sum 0
  foreach pin_name [dict get $memories $inst_name] {
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength [dict get $memories $inst_name]]
  set x [expr {$x_sum / $count}]
  set y [expr {$y_sum / $count}]
  set best ""
  set best_distance 0
  foreach buffer $free_buffers {
    if {![qcu_is_leaf $buffer]} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no free leaf buffer for $inst_name"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_name [dict get $memories $inst_name] {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
estimate_parasitics -placement

# branch balance
# each gate and the free root start a branch. a branch whose mean arrival at
# the slow corner falls short of the latest one gets buffers ahead of its root
# pin until it is within half a buffer of it.
set branches [dict create]
dict set branches free [list $::clock_free_root/A [lindex [qcu_tree_walk $free_net] 0]]
foreach name [lrange $::clock_tree_nets 1 end] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  dict set branches [$gate getName] [list [$gate getName]/CLK [lindex [qcu_tree_walk [$block findNet $name]] 0]]
}

proc qcu_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set means [dict create]
dict for {name branch} $branches {
  dict set means $name [qcu_mean_arrival [lindex $branch 1]]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set padded 0
dict for {name branch} $branches {
  set mean [dict get $means $name]
  set step 20.0
  set root [lindex $branch 0]
  for {set count 0} {$count < 4 && $latest - $mean > $step / 2} {incr count} {
    lassign [split $root /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [qcu_pins [list $root]] \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name clkbuf_pad -net_name clknet_pad
    estimate_parasitics -placement
    set before $mean
    set mean [qcu_mean_arrival [lindex $branch 1]]
    set step [expr {$mean - $before}]
    incr padded
  }
  utl::info FLW 906 [format "clock: branch %s mean %.1f ps, padded to %.1f ps" $name [dict get $means $name] $mean]
}
utl::info FLW 907 [format "clock: %d pad buffers, latest branch %.1f ps" $padded $latest]
detailed_placement
estimate_parasitics -placement

# level balance
# a top evens its own registers and the partitions' clock pins out against the
# insertion that each partition's view gives
if {[info exists ::env(QCU_LEVEL_BALANCE_TCL)]} {
  source $::env(QCU_LEVEL_BALANCE_TCL)
}

# scan chains by leaf
source flow/scan_stitch.tcl

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(QCU_SDC)
estimate_parasitics -placement

# hold cells
# every input carries a 65 ps hold margin, which takes several plain buffers an
# input at the fast corner. the delay cells, which the platform bars, do it in
# one or two.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
