# Prints power.sources for the sign-off configuration: points on the M9 straps
# under each bump pad. Bumps stand on a 25 um grid with a row 12.5 um below the
# die's centre line, VDD and VSS alternating in both directions.
# usage: QCU_TOP_DB=placed.odb QCU_TOP_SOURCES=out.toml openroad -exit -no_init flow/qcu_top/bump_sources.tcl

read_db $::env(QCU_TOP_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($unit)}]
set height [expr {[$die dy] / double($unit)}]
set pitch 25.0
set pad 16.0
set first_x 12.5
set first_y [expr {$height / 2 - 12.5 - $pitch * floor(($height / 2 - 12.5) / $pitch)}]

# m9 straps of each rail
foreach rail {VDD VSS} {
  set straps($rail) {}
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "bumps: no net $rail"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($rail) [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] \
          [expr {[$box yMin] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
      }
    }
  }
  if {![llength $straps($rail)]} {
    error "bumps: $rail has no M9 strap"
  }
  set points($rail) {}
}

# points under each pad
set bumps 0
for {set i 0} {$first_x + $i * $pitch < $width} {incr i} {
  for {set j 0} {$first_y + $j * $pitch < $height} {incr j} {
    set x [expr {$first_x + $i * $pitch}]
    set y [expr {$first_y + $j * $pitch}]
    set rail [expr {($i + $j + int(round(($height / 2 - 12.5 - $first_y) / $pitch))) % 2 == 0 ? "VDD" : "VSS"}]
    set found 0
    foreach strap $straps($rail) {
      lassign $strap low high bottom top
      if {$low < $x - $pad / 2 || $high > $x + $pad / 2} {
        continue
      }
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y > $bottom && $point_y < $top} {
          lappend points($rail) [format {["M9", %.3f, %.3f]} [expr {($low + $high) / 2}] $point_y]
          incr found
        }
      }
    }
    if {!$found} {
      error "bumps: no $rail strap under the pad at ($x, $y)"
    }
    incr bumps
  }
}

set file [open $::env(QCU_TOP_SOURCES) w]
foreach rail {VDD VSS} {
  puts $file "sources.$rail = \[[join $points($rail) {, }]\]"
}
close $file
utl::info FLW 912 "bumps: $bumps pads, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
