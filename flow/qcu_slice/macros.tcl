# scoreboard row
# six banks stand in one row across the middle of the slice. every pin is on
# the west edge, so even banks are mirrored (MY) and each pair faces one
# shared pin channel. the backs of neighbouring pairs abut.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set channel 4.0

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set count [llength $banks]
if {$count == 0 || $count > 6} {
  error "macros: found $count scoreboard banks, the row holds one to six"
}
if {$count != 6} {
  utl::warn FLW 904 "macros: $count scoreboard banks where the floorplan plans six"
}

set master [[ord::get_db] findMaster fakeregfile_64x64]
set width [expr {[$master getWidth] / double($unit)}]
set height [expr {[$master getHeight] / double($unit)}]
set row_width [expr {$count * $width + (($count + 1) / 2) * $channel}]
set core_x [expr {[$core xMin] / double($unit)}]
set core_y [expr {[$core yMin] / double($unit)}]
set core_width [expr {[$core dx] / double($unit)}]
set core_height [expr {[$core dy] / double($unit)}]
set x [expr {$core_x + $site_width * round(($core_width - $row_width) / 2 / $site_width)}]
set y [expr {$core_y + $row_height * round(($core_height - $height) / 2 / $row_height)}]

set index 0
foreach name $banks {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $site_width * round($channel / $site_width)}]
  }
  incr index
}
