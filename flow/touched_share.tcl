set start_path $::env(QCU_SHARE_START)
set final_path $::env(RESULTS_DIR)/6_final.odb
set limit $::env(QCU_SHARE_LIMIT)
if {![string is double -strict $limit]} {
  utl::error FLW 960 "share: limit '$limit' is not a number"
}
foreach path [list $start_path $final_path] {
  if {![file exists $path]} {
    utl::error FLW 961 "share: no database $path"
  }
}

# cells by name, with master, place and orientation
# fill, taps and macros are left out, as sign-off leaves them out of its count
# of placed cells
proc share_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    dict set ::share_pins($path) [$inst getName] [lsort $pins]
  }
  odb::dbDatabase_destroy $db
  return $cells
}
set start [share_cells $start_path]
set final [share_cells $final_path]
if {[dict size $start] == 0} {
  utl::error FLW 962 "share: $start_path holds no cells"
}

# a cell counts once, as added, removed, resized or moved, in that order
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $final {
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $start $name] ne $state} {
    incr moved
  }
}
dict for {name state} $start {
  if {![dict exists $final $name]} {
    incr removed
  }
}
set touched [expr {$added + $removed + $resized + $moved}]
set share [expr {100.0 * $touched / [dict size $start]}]

# cells that kept master and place but gained or lost a connection, which the
# design review's count of touched cells takes in as well
set reconnected 0
dict for {name state} $final {
  if {[dict exists $start $name] && [dict get $start $name] eq $state
      && [dict get $::share_pins($start_path) $name] ne [dict get $::share_pins($final_path) $name]} {
    incr reconnected
  }
}
set reconnected_share [expr {100.0 * ($touched + $reconnected) / [dict size $start]}]

set report_path $::env(REPORTS_DIR)/late_share.txt
set report [open $report_path w]
puts $report [format "start      %s" $start_path]
puts $report [format "cells      %d" [dict size $start]]
puts $report [format "added      %d" $added]
puts $report [format "removed    %d" $removed]
puts $report [format "resized    %d" $resized]
puts $report [format "moved      %d" $moved]
puts $report [format "touched    %d" $touched]
puts $report [format "share      %.3f %%" $share]
puts $report [format "reconnected %d" $reconnected]
puts $report [format "share with reconnected %.3f %%" $reconnected_share]
puts $report [format "limit      below %.2f %%" $limit]
close $report
utl::info FLW 963 [format "share: %d of %d cells touched (%d added, %d removed, %d resized, %d moved), %.3f%%; %d more reconnected, %.3f%%" \
  $touched [dict size $start] $added $removed $resized $moved $share $reconnected $reconnected_share]
if {$reconnected_share >= $limit} {
  utl::error FLW 964 [format "share: %.3f%% of the cells touched or reconnected, not below the limit of %.2f%%" $reconnected_share $limit]
}
