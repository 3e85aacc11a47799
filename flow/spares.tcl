# spare gates
# groups of spare gates are spread over the slice for a late change. each
# group has its inputs on one tie-low cell and its outputs open. gates and
# tie nets are dont_touch, so that repair neither sizes nor removes them.
# global_connect skips a dont_touch cell, so supplies are joined first.
# there are no spare flops, since a dont_touch flop stops the tree builder.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_masters {NAND2x1 NOR2x1 INVx1 AND2x2 OR2x2 AO21x1 OAI21x1 XOR2x1}
set columns 8
set rows 3
set margin [expr {3 * $unit}]

set ::spare_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc spare_blocked {x y} {
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set spares {}
set tie_nets {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]

    # a point on a macro moves to the row edge below or above it
    if {[spare_blocked $x $y]} {
      set y [expr {$row == 0 ? round([$core yMin] + 2 * $margin) : round([$core yMax] - 2 * $margin)}]
    }
    set group "spare_${row}_${column}"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
    lappend tie_nets $tie_net
    set offset 0
    foreach name $spare_masters {
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster ${name}_ASAP7_75t_L] ${group}_[string tolower $name]]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      incr offset [expr {round(0.54 * $unit)}]
      $gate setLocation [expr {$x + $offset}] $y
      $gate setPlacementStatus PLACED
      lappend spares $gate
    }
  }
}
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
utl::info FLW 911 "spares: [expr {[llength $spares] - [llength $tie_nets]}] spare gates in [llength $tie_nets] groups"
