# run by make check-channels with the top's database in QCU_CHECK_DB. every
# miss is printed and then fails the run.

set channel_max 12.0
set aspect 1.6
set aspect_tolerance 0.005

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "channels: MISS $text"
}

if {![info exists ::env(QCU_CHECK_DB)] || ![file readable $::env(QCU_CHECK_DB)]} {
  error "channels: no readable database in QCU_CHECK_DB"
}
read_db $::env(QCU_CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "channels: $::env(QCU_CHECK_DB) holds no design"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]

# partitions and other macros
set partitions {}
set obstacles {}
set slices 0
set hubs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "qcu_slice"} {
    incr slices
  } elseif {$master eq "qcu_hub"} {
    incr hubs
  } elseif {[[$inst getMaster] isBlock]} {
    lappend obstacles $inst
    continue
  } else {
    continue
  }
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
  }
  lappend partitions $inst
  lappend obstacles $inst
}
if {$slices != 4 || $hubs != 1} {
  miss "$slices qcu_slice and $hubs qcu_hub, expected 4 and 1"
}

# facing pairs
# a pair faces across x when their y ranges overlap, and across y when their
# x ranges overlap. the pair is a channel only when no other partition or
# macro reaches into the space between them, so the spine between two slices
# that holds the hub or the reorder buffer row is not taken for a channel.
proc blocker {x0 y0 x1 y1 skip} {
  global obstacles
  foreach inst $obstacles {
    if {$inst in $skip} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return [$inst getName]
    }
  }
  return ""
}

set channels 0
for {set i 0} {$i < [llength $partitions]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $partitions]} {incr j} {
    set first [lindex $partitions $i]
    set second [lindex $partitions $j]
    set a [$first getBBox]
    set b [$second getBBox]
    set low_x [expr {max([$a xMin], [$b xMin])}]
    set high_x [expr {min([$a xMax], [$b xMax])}]
    set low_y [expr {max([$a yMin], [$b yMin])}]
    set high_y [expr {min([$a yMax], [$b yMax])}]
    set pair "[$first getName] to [$second getName]"
    if {$low_x < $high_x && $low_y < $high_y} {
      miss "$pair overlap"
      continue
    }
    if {$low_y < $high_y} {
      set space [list $high_x $low_y $low_x $high_y]
      set axis x
    } elseif {$low_x < $high_x} {
      set space [list $low_x $high_y $high_x $low_y]
      set axis y
    } else {
      continue
    }
    set between [blocker {*}$space [list $first $second]]
    if {$between ne ""} {
      puts "channels: $pair in $axis, $between between"
      continue
    }
    lassign $space x0 y0 x1 y1
    set gap [expr {($axis eq "x" ? $x1 - $x0 : $y1 - $y0) / $unit}]
    incr channels
    if {$gap > $channel_max + 1e-6} {
      miss [format "%s in %s, %.3f um over %.1f um" $pair $axis $gap $channel_max]
    } else {
      puts [format "channels: ok   %s in %s, %.3f um" $pair $axis $gap]
    }
  }
}
if {!$channels} {
  miss "no two partitions face each other"
}

# outline
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect) > $aspect_tolerance} {
  miss [format "die %.3f x %.3f um is %.3f:1, not %.1f:1" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}] $ratio $aspect]
} else {
  puts [format "channels: ok   die %.3f x %.3f um, %.3f:1" [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}] $ratio]
}

if {[llength $misses]} {
  error "channels: [llength $misses] misses in [$block getName]"
}
puts "channels: PASS $channels channels between partitions, none over $channel_max um, die at $aspect:1"
