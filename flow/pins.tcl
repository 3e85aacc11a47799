# pin placement helpers

# ports matching the patterns, in pattern order and then in bit order
proc qcu_ports {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
        lappend names $name
      }
    }
    if {![llength $names]} {
      error "pins: no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# spread the ports over a part of one edge, from and to given as fractions of
# the edge's length counted from its west or south end
proc qcu_place_pins {edge from to patterns} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set names [qcu_ports $patterns]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  if {$edge in {north south}} {
    set layer [$tech findLayer M5]
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set layer [$tech findLayer M4]
    set low [$die yMin]
    set high [$die yMax]
  }

  # free tracks of the segment
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set start [expr {$low + $from * ($high - $low)}]
  set stop [expr {$low + $to * ($high - $low)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $start && $track <= $stop} {
      lappend usable $track
    }
  }
  set count [llength $names]
  set step [expr {[llength $usable] / $count}]
  if {$step < 2} {
    error "pins: $count ports do not fit $edge [format %.2f $from]-[format %.2f $to] at two tracks a pin"
  }
  set offset [expr {([llength $usable] - ($count - 1) * $step - 1) / 2}]

  set width [expr {[$layer getWidth] / double($unit)}]
  set length [expr {8 * [$layer getPitch] / double($unit)}]
  set index 0
  foreach name $names {
    set position [expr {[lindex $usable [expr {$offset + $index * $step}]] / double($unit)}]
    switch $edge {
      north {set location [list $position [expr {[$die yMax] / double($unit)}]]}
      south {set location [list $position [expr {[$die yMin] / double($unit)}]]}
      east {set location [list [expr {[$die xMax] / double($unit)}] $position]}
      west {set location [list [expr {[$die xMin] / double($unit)}] $position]}
    }
    set size [expr {$edge in {north south} ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $name -layer [$layer getName] -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}
