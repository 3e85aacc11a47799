set flat_root [file normalize [file join [file dirname [info script]] ..]]
cd $flat_root

# every warning about linking or parasitics counts against this
set flat_warning_limit 10
set flat_unannotated_limit 10

proc flat_fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# mode and inputs
if {![info exists ::env(QCU_MODE)] || $::env(QCU_MODE) ni {func shift}} {
  flat_fail "QCU_MODE must be func or shift"
}
set flat_mode $::env(QCU_MODE)
set out_dir [expr {[info exists ::env(QCU_FLAT_OUT)] ? $::env(QCU_FLAT_OUT) : "build/flat"}]
file mkdir $out_dir

# QCU_FLAT_NO_TOP_SPEF=1 times the top's own nets with no wire load. It
# exists only to develop against a placed top, and the make targets clear it.
set flat_top_spef_skipped [expr {[info exists ::env(QCU_FLAT_NO_TOP_SPEF)] && $::env(QCU_FLAT_NO_TOP_SPEF) eq "1"}]

set flat_inputs {QCU_TOP_NETLIST QCU_SLICE_NETLIST QCU_HUB_NETLIST QCU_SLICE_SPEF QCU_HUB_SPEF}
if {!$flat_top_spef_skipped} {
  lappend flat_inputs QCU_TOP_SPEF
}
set flat_missing {}
foreach name $flat_inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend flat_missing "$name is not set"
  } elseif {![file isfile $::env($name)]} {
    lappend flat_missing "$name: $::env($name) does not exist"
  }
}
if {[llength $flat_missing]} {
  flat_fail [join $flat_missing "; "]
}
if {$flat_top_spef_skipped} {
  puts "flat: WARNING development run, the top's SPEF is not read and its nets have no wire load"
}

# warnings go to a string so that they can be counted
proc flat_counted {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    flat_fail "$label: $message"
  }
  set count [regexp -all -line {^Warning} $text]
  puts "flat: $label, $count warnings"
  if {$count > $::flat_warning_limit} {
    flat_fail "$label gave $count warnings, over the limit of $::flat_warning_limit"
  }
  return $count
}

# corners
# Liberty's warnings on output timing groups and on the macros read for both
# corners are expected and not counted.
suppress_msg 1212 1140
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib]
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  set libs {}
  foreach vt {L SL} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  }
  # the port driver of the top's constraints is an RVT buffer
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  foreach lib [concat $libs $macro_libs] {
    if {![file isfile $lib]} {
      flat_fail "missing Liberty $lib"
    }
    # The clock gates' falling arcs carry the condition ENA + !ENA * SE. With
    # scan_en held at 1 by case analysis the timer drops them and the clock
    # stops at every gate, so the sequential libraries are read without it.
    if {[string match *_SEQ_* $lib]} {
      file mkdir $out_dir/liberty
      set plain $out_dir/liberty/[file tail $lib]
      set input [open $lib]
      set output [open $plain.[pid] w]
      set removed 0
      while {[gets $input line] >= 0} {
        if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
          incr removed
          continue
        }
        puts $output $line
      }
      close $input
      close $output
      file rename -force $plain.[pid] $plain
      if {!$removed} {
        flat_fail "no clock gate condition found in $lib"
      }
      set lib $plain
    }
    read_liberty -corner $corner $lib
  }
}

# netlists
set flat_time [clock seconds]
flat_counted "netlists" {
  read_verilog $::env(QCU_SLICE_NETLIST)
  read_verilog $::env(QCU_HUB_NETLIST)
  read_verilog $::env(QCU_TOP_NETLIST)
  link_design qcu_top
}

set partitions {u_slice0 qcu_slice u_slice1 qcu_slice u_slice2 qcu_slice u_slice3 qcu_slice u_hub qcu_hub}
foreach {instance module} $partitions {
  set found [get_cells -quiet $instance]
  if {![llength $found] || [get_property $found ref_name] ne $module} {
    flat_fail "$instance is not an instance of $module"
  }
}

# parasitics
# A read_spef with a corner and no name starts that corner's parasitics
# afresh, and one with the corner's name adds to them. Only the first read of
# each corner therefore goes without -name.
set flat_spefs {}
if {!$flat_top_spef_skipped} {
  lappend flat_spefs "" $::env(QCU_TOP_SPEF)
}
foreach {instance module} $partitions {
  lappend flat_spefs $instance $::env([expr {$module eq "qcu_slice" ? "QCU_SLICE_SPEF" : "QCU_HUB_SPEF"}])
}
flat_counted "parasitics" {
  foreach corner {slow fast} {
    set first 1
    foreach {instance spef} $::flat_spefs {
      set options [list -corner $corner]
      if {!$first} {
        lappend options -name $corner
      }
      if {$instance ne ""} {
        lappend options -path $instance
      }
      read_spef {*}$options $spef
      set first 0
    }
  }
}

# constraints
# The top's constraints place port delays at the registers' mean clock
# arrival, which needs the built tree and the parasitics before they are read.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::flat_mode
flat_counted "constraints" {
  read_sdc constraints/qcu_top_$::flat_mode.sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's constraints derate only the macros at the top. The partitions'
# macros have the same typical view only, so they get the same 10% here.
foreach cell {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$cell]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$cell]
}

# annotation
# Drivers with no load (dummy clock loads, unused macro outputs, unused
# inputs) have no wire in the SPEF and are left out of the count.
proc flat_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    set own 1
  } else {
    set net [get_nets -quiet $name]
    set own 0
  }
  if {![llength $net] || $net eq "NULL" || [catch {llength [get_pins -quiet -of_objects $net]} count]} {
    return 0
  }
  return [expr {$count - $own}]
}

foreach corner {slow fast} {
  sta::set_cmd_scene [sta::find_scene $corner]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> total section]} {
      dict set counts $section {}
      continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} continue
    if {$::flat_top_spef_skipped && ($section ne "unannotated" || ![regexp {^u_(slice[0-3]|hub)/} $name])} continue
    if {[flat_loads $name] > 0} {
      dict lappend counts $section $name
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    puts $text
    flat_fail "no counts in the annotation report"
  }
  set missing [concat [dict get $counts unannotated] [dict get $counts "partially unannotated"]]
  puts "flat: $corner, [llength [dict get $counts unannotated]] unannotated and\
    [llength [dict get $counts "partially unannotated"]] partially annotated drivers with loads"
  if {[llength $missing] > $flat_unannotated_limit} {
    puts [join [lrange $missing 0 19] \n]
    flat_fail "[llength $missing] drivers with loads lack parasitics at $corner, over the limit of $flat_unannotated_limit"
  }
}
sta::set_cmd_scene [sta::find_scene slow]
puts "flat: loaded $flat_mode in [expr {[clock seconds] - $flat_time}] s"
