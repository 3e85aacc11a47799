source flow/pins.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($unit)}]
set die_height [expr {[$die dy] / double($unit)}]

# placement grid
# Sites (0.054 um) and M5 tracks (0.048 um) coincide every 0.432 um, so a
# partition placed on that pitch keeps its pins on the top's tracks.
set column 0.432
set row_height 0.27

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($unit)}] [expr {[$cell getHeight] / double($unit)}]]
}

# partitions
set slices [instances_of qcu_slice]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "floorplan: expected slices u_slice0 to u_slice3, found $slices"
}
if {[instances_of qcu_hub] ne {u_hub}} {
  error "floorplan: expected one hub u_hub, found [instances_of qcu_hub]"
}
lassign [size_of qcu_slice] slice_width slice_height
lassign [size_of qcu_hub] hub_width hub_height

set west_x [expr {$column * round(4.0 / $column)}]
set east_x [expr {$column * floor(($west_x + $slice_width + 12.0) / $column)}]
set south_y [expr {$row_height * round(6.0 / $row_height)}]
set hub_y [expr {$row_height * round(($south_y + $slice_height + 4.0) / $row_height)}]
set north_y [expr {$row_height * round(($die_height - 6.0 - $slice_height) / $row_height)}]

set channel [expr {$east_x - $west_x - $slice_width}]
if {$channel > 12.0 || $north_y - $hub_y - $hub_height > 12.0 || $hub_y - $south_y - $slice_height > 12.0} {
  error "floorplan: a channel between partitions is over 12 um"
}

# north slices are mirrored, so that every slice has its core interface on the outer edge
place_macro -macro_name u_slice0 -location [list $west_x $north_y] -orientation MX
place_macro -macro_name u_slice1 -location [list $east_x $north_y] -orientation MX
place_macro -macro_name u_slice2 -location [list $west_x $south_y] -orientation R0
place_macro -macro_name u_slice3 -location [list $east_x $south_y] -orientation R0

# the hub stands 20 um in from the west edge. every west port (test, APB and
# rasterizer) enters the spine band there, and with the hub flush at 4 um the
# ports and their registers could reach it only through the 4 um channels,
# which overflowed 12,000 times on M6 at global route.
set hub_x [expr {$column * round(($west_x + 20.0) / $column)}]
place_macro -macro_name u_hub -location [list $hub_x $hub_y] -orientation R0

# reorder buffer row
# The row is centred between the west and the east slices' merge outputs, on a
# multiple of 25 um so that it straddles two bump columns. All bank pins are on
# the west edge (M4), so even banks are mirrored (MY) and each pair faces one
# shared pin channel.
set banks [instances_of fakeregfile_128x64]
if {[llength $banks] != 5} {
  error "floorplan: expected five reorder buffer banks, found [llength $banks]"
}
set outputs {}
foreach name $slices {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match out_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend outputs [expr {($name in {u_slice0 u_slice2} ? 0 : 1)}] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    }
  }
}
set sums {0.0 0.0}
set counts {0 0}
foreach {side x} $outputs {
  lset sums $side [expr {[lindex $sums $side] + $x}]
  lset counts $side [expr {[lindex $counts $side] + 1}]
}
set middle [expr {([lindex $sums 0] / [lindex $counts 0] + [lindex $sums 1] / [lindex $counts 1]) / 2}]
set centre_x [expr {25.0 * round($middle / 25.0)}]

lassign [size_of fakeregfile_128x64] bank_width bank_height
set pin_channel 5.4
set row_width [expr {5 * $bank_width + 3 * $pin_channel}]
set x [expr {$column * round(($centre_x - $row_width / 2) / $column)}]
set y [expr {$row_height * round(($die_height - $bank_height) / 2 / $row_height)}]
set index 0
foreach name $banks {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set x [expr {$x + $bank_width}]
  if {$index % 2 == 0} {
    set x [expr {$x + $pin_channel}]
  }
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  incr index
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
utl::info FLW 910 "floorplan: reorder buffer row centred at x [format %.1f $centre_x] um, merge outputs meet at [format %.1f $middle] um"

# core interface pins
# Each dispN_ and retN_ port stands on the outer edge directly over the slice
# pin that it connects to, on the same M5 track.
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M5]
set pin_width [expr {[$layer getWidth] / double($unit)}]
set pin_length [expr {8 * [$layer getPitch] / double($unit)}]
foreach name $slices {
  set edge_y [expr {$name in {u_slice0 u_slice1} ? $die_height : 0.0}]
  set placed 0
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match disp_* $pin] && ![string match ret_* $pin]} {
      continue
    }
    set net [$iterm getNet]
    set ports [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $ports] != 1} {
      error "floorplan: $name/$pin does not connect straight to one port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    place_pin -pin_name [[lindex $ports 0] getName] -layer M5 -location [list $x $edge_y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
    incr placed
  }
  utl::info FLW 911 "floorplan: $placed core interface ports over $name"
}

# clock at the south-west corner
set layer [$tech findLayer M4]
set clock_y [expr {0.012 + 0.048 * round((3.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] \
  -pin_size [list [expr {8 * [$layer getPitch] / double($unit)}] [expr {[$layer getWidth] / double($unit)}]] \
  -force_to_die_boundary -placed_status

# spine band pins
# West: test and reset, APB, then the rasterizer level with the hub's own
# rast_ pins. East: blender. Fractions count across the band from the south.
set band_low [expr {($south_y + $slice_height + 0.5) / $die_height}]
set band_span [expr {($north_y - 0.5) / $die_height - $band_low}]
foreach {edge low high patterns} {
  west 0.02 0.30 {scan_in* scan_out* scan_en test_mode rst_n}
  west 0.34 0.66 {apb_*}
  west 0.70 0.98 {rast_valid rast_ready rast_kind rast_data*}
  east 0.05 0.95 {blend_valid blend_ready blend_data*}
} {
  qcu_place_pins $edge [expr {$band_low + $low * $band_span}] [expr {$band_low + $high * $band_span}] $patterns
}

# the io placement step moves every pin that is only PLACED, so all are made FIRM
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
