source [file join [file dirname [info script]] flat_load.tcl]

set report [file join $out_dir timing_$flat_mode.rpt]
close [open $report w]

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# register inputs per partition, for the crossings
# Two hierarchical -through points on one net match no path in this timer,
# so a crossing is a path through one partition's pins into the other's
# registers.
set data_pins [dict create hub {} slice {}]
foreach pin [all_registers -data_pins] {
  if {[regexp {^u_(hub|slice)[0-3]?/} [get_full_name $pin] -> level]} {
    dict lappend data_pins $level $pin
  }
}

set failed 0
set near_hold [dict create]
foreach {corner check} {slow setup slow hold fast hold} {
  set start [clock milliseconds]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set tns [sta::total_negative_slack_scene_cmd $scene $side]

  # violating endpoints, each counted once over the path groups
  set violating [dict create]
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    dict set violating [get_full_name [$end pin]] 1
  }

  # hold endpoints within 10 ps at either corner, for the top's routed ECO
  # (run pass4ecoc missed hold at SS only, by 3.7 ps on a scan input)
  if {$check eq "hold"} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 10] {
      set name [get_full_name [$end pin]]
      set slack [ps [$end slack]]
      if {![dict exists $near_hold $name] || $slack < [dict get $near_hold $name]} {
        dict set near_hold $name $slack
      }
    }
  }

  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends] || $worst > 1e20} {
    puts "flat: FAIL $flat_mode $corner $check has no constrained path"
    set failed 1
    continue
  }
  sta::redirect_file_append_begin $report
  puts "$flat_mode $corner $check, the five worst paths\n"
  sta::report_path_ends [lrange $ends 0 4]
  sta::redirect_file_end

  # crossings through the top
  set crossings {}
  foreach {label from to} {
    "hub to slice" u_hub slice
    "slice to hub" u_slice* hub
  } {
    set path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
      -through [get_pins $from/*] -to [dict get $data_pins $to]]
    if {![llength $path]} {
      puts "flat: FAIL $flat_mode $corner $check has no $label path"
      set failed 1
      continue
    }
    lappend crossings "$label [ps [[lindex $path 0] slack]]"
  }

  # test control trees
  # functional mode leaves scan_en and test_mode free, so a pin with no timed
  # path to its loads means the constraints hold it again
  if {$flat_mode eq "func"} {
    foreach port {scan_en test_mode} {
      set path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack \
        -from [get_ports $port]]
      if {![llength $path]} {
        puts "flat: FAIL $flat_mode $corner $check has no path from $port"
        set failed 1
        continue
      }
      sta::redirect_file_append_begin $report
      puts "$flat_mode $corner $check, the worst path from $port\n"
      sta::report_path_ends [lrange $path 0 0]
      sta::redirect_file_end
      lappend crossings "from $port [ps [[lindex $path 0] slack]]"
    }
  }

  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    set failed 1
  }
  puts [format "flat: %s %s %s %-5s worst %s ps, tns %s ps, %d violating endpoints, %s, %.1f s" \
    $verdict $flat_mode $corner $check [ps $worst] [ps $tns] [dict size $violating] \
    [join $crossings ", "] [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set near [open [file join $out_dir hold_endpoints_$flat_mode.txt] w]
dict for {name slack} $near_hold {
  puts $near "$name $slack"
}
close $near

puts "flat: paths in $report"
exit $failed
