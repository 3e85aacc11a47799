source flow/clock_pre.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($unit)}]
set die_height [expr {[$die dy] / double($unit)}]

# wire and buffer settings, as in the partitions
set_wire_rc -clock -layer M5
set ::env(CTS_BUF_LIST) "BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L"
set ::env(CTS_CLUSTER_SIZE) 20
set ::env(CTS_CLUSTER_DIAMETER) 30

# partition clock pins
# clock_pre.tcl takes every block's clock pin off the net. The partitions'
# pins go on the hand-built branches below instead of the register leaves.
set partition_pins {}
set kept {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set master [[[$block findInst $inst_name] getMaster] getName]
  if {$master in {qcu_slice qcu_hub}} {
    lappend partition_pins [list $inst_name $pin_name]
  } else {
    lappend kept $entry
  }
}
set ::memory_clock_pins $kept
if {[llength $partition_pins] != 5} {
  error "clock: expected five partition clock pins, found [llength $partition_pins]"
}

proc clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# trunk
# From the south-west corner pin up the west margin to the spine, east through
# the channel under the hub and on to the root at the die centre. BUFx16f
# buffers about 45 um apart kept the trunk to six stages; at 25 um the
# buffers' own delay gave 320 ps to the root.
set clock_net [[$block findBTerm clk] getNet]
set spine_y [expr {$die_height / 2}]
set channel_y [expr {[[[$block findInst u_hub] getBBox] yMin] / double($unit) - 2.0}]
set hub_east [expr {[[[$block findInst u_hub] getBBox] xMax] / double($unit)}]
set root_x [expr {$die_width / 2}]
set trunk {}
for {set y 8.0} {$y < $channel_y - 10.0} {set y [expr {$y + 45.0}]} {
  lappend trunk [list 1.0 $y]
}
# a buffer closer than half a step to the one at the hub's east end would only
# add a stage, which on the 1.6:1 die put 19 ps on every branch
for {set x 40.0} {$x < $hub_east - 22.5} {set x [expr {$x + 45.0}]} {
  lappend trunk [list $x $channel_y]
}
lappend trunk [list $hub_east $channel_y]
lappend trunk [list [expr {($hub_east + $root_x) / 2}] $spine_y]

# the port's loads, registers and all, move behind the trunk
set loads [$clock_net getITerms]
set net $clock_net
set index 0
foreach point $trunk {
  set net [clock_buffer clock_trunk_$index {*}$point $net]
  incr index
}
set root_net [clock_buffer clock_root $root_x $spine_y $net]

# branches
# Every slice pin lies about 107 um from the root, so the four slice branches
# are built alike: one buffer in the spine clear of the hub and the reorder
# buffer row, and one in the channel beside the pin. The hub's branch is
# shorter and is padded to the same delay after the tree.
foreach entry $partition_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($unit)}]
  set pin_y [expr {$pin_y / double($unit)}]
  if {$inst_name eq "u_hub"} {
    set middle [list [expr {($root_x + $pin_x) / 2}] [expr {$spine_y + 3.0}]]
    set last [list [expr {$pin_x + 1.5}] $pin_y]
  } else {
    set middle [list [expr {($root_x + $pin_x) / 2}] [expr {$spine_y + 0.8 * ($pin_y - $spine_y)}]]
    set last [list $pin_x [expr {$pin_y + ($pin_y > $spine_y ? -1.5 : 1.5)}]]
  }
  set net [clock_buffer clock_${inst_name}_0 {*}$middle $root_net]
  set net [clock_buffer clock_${inst_name}_1 {*}$last $net]
  $iterm disconnect
  $iterm connect $net
}

# top registers hang on one net below the root; the tree builder builds it
set top_net [clock_buffer clock_top $root_x [expr {$spine_y - 2.0}] $root_net]
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[string match clock_* [$inst getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $top_net
}

# gated nets get a tree only when they are listed
# the free registers' net and the core gates' nets come from clock_pre.tcl.
# the net above the two trunk buffers is left alone.
set apb_net [[$block findBTerm apb_pclk] getNet]
set tree_nets [concat $::clock_tree_nets [list [$apb_net getName]]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [$gated getName] ni $tree_nets} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {[join $tree_nets]} \
  -buf_list {$::env(CTS_BUF_LIST)} -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)"
detailed_placement
utl::info FLW 920 "clock: trunk of [llength $trunk] buffers, root at ([format %.1f $root_x], [format %.1f $spine_y]), [llength $loads] sinks moved to [$top_net getName]"
