source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit [expr {[info exists ::env(QCU_INSERTION_LIMIT)] ? $::env(QCU_INSERTION_LIMIT) : 600}]
set skew_limit [expr {[info exists ::env(QCU_SKEW_LIMIT)] ? $::env(QCU_SKEW_LIMIT) : 100}]

proc level_of {name} {
  if {[regexp {^(u_slice[0-3]|u_hub)/} $name -> level]} {
    return $level
  }
  return top
}

# sinks
# A sink is a register's clock pin, or a macro pin that launches an output or
# clocks a setup or hold check (the write clock has checks only). Clock gates
# are no sinks. The active edge comes from that arc.
set start [clock milliseconds]
sta::worst_slack_cmd max
set candidates [lmap pin [all_registers -clock_pins -edge_triggered] {list $pin {"Reg Clk to Q"}}]
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    lappend candidates [list $pin {"Reg Clk to Q" setup hold}]
  }
}
set sinks {}
foreach candidate $candidates {
  lassign $candidate pin roles
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in $roles} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active ne ""} {
    lappend sinks [list $pin $vertex $active]
  }
}

# late arrivals
# The arrival at each sink is the late one, with the 5% late derate and the
# port driver in, which is how the specification counts insertion. Skew is
# the spread of those arrivals, so early and late derates are not mixed.
set arrivals [dict create]
set unclocked {}
foreach sink $sinks {
  lassign $sink pin vertex active
  set name [get_full_name $pin]
  set clocked 0
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
    if {![dict exists $arrivals $clock $corner $name] || $time > [dict get $arrivals $clock $corner $name]} {
      dict set arrivals $clock $corner $name $time
    }
    set clocked 1
  }
  $paths finish
  if {!$clocked} {
    lappend unclocked $name
  }
}

set listing [open [file join $out_dir clock_$flat_mode.txt] w]
puts $listing "clock corner level pin arrival_ps"
set failed 0
if {[llength $unclocked]} {
  puts "flat: FAIL $flat_mode [llength $unclocked] of [llength $sinks] sinks have no propagated clock, first [lindex $unclocked 0]"
  set failed 1
}
foreach clock {clk apb_pclk} {
  if {![dict exists $arrivals $clock]} {
    if {$clock eq "clk"} {
      puts "flat: FAIL $flat_mode clk reaches no sink"
      set failed 1
    }
    continue
  }
  foreach corner {slow fast} {
    if {![dict exists $arrivals $clock $corner]} {
      puts "flat: FAIL $flat_mode $clock has no arrival at $corner"
      set failed 1
      continue
    }
    set per_level [dict create top 0 u_slice0 0 u_slice1 0 u_slice2 0 u_slice3 0 u_hub 0]
    set ranked {}
    dict for {name time} [dict get $arrivals $clock $corner] {
      set level [level_of $name]
      dict incr per_level $level
      lappend ranked [list $time $name]
      puts $listing "$clock $corner $level $name [format %.1f $time]"
    }
    set ranked [lsort -real -index 0 $ranked]
    lassign [lindex $ranked 0] early_time early_pin
    lassign [lindex $ranked end] late_time late_pin
    set skew [expr {$late_time - $early_time}]

    set problems {}
    if {$late_time > $insertion_limit} {
      lappend problems "insertion over $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
      lappend problems "skew over $skew_limit ps"
    }
    # apb_pclk reaches the top only
    if {$clock eq "clk"} {
      dict for {level count} $per_level {
        if {!$count} {
          lappend problems "no sink in $level"
        }
      }
    }
    set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
    if {[llength $problems]} {
      set failed 1
    }
    puts [format "flat: %s %s %s %-8s %d sinks, insertion %.1f to %.1f ps, skew %.1f ps%s" \
      $verdict $flat_mode $corner $clock [llength $ranked] $early_time $late_time $skew \
      [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
    puts "flat:   earliest $early_pin, latest $late_pin"
    puts "flat:   sinks [join [lmap {level count} $per_level {format "%s %d" $level $count}] {, }]"
  }
}
close $listing
puts "flat: clock arrivals in [file join $out_dir clock_$flat_mode.txt], [expr {([clock milliseconds] - $start) / 1000.0}] s"
exit $failed
