if {![info exists ::env(QCU_HOLD_DB)] || ![file readable $::env(QCU_HOLD_DB)]} {
  puts "hold classes: FAIL no readable database in QCU_HOLD_DB"
  exit 1
}
read_db $::env(QCU_HOLD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "hold classes: FAIL $::env(QCU_HOLD_DB) holds no design"
  exit 1
}

# the partitions are macros at the top, so their pins are a boundary there
set top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {qcu_slice qcu_hub}} {
    set top 1
    break
  }
}
set classes [list macro port]
if {$top} {
  lappend classes boundary
}
lappend classes scan functional
set labels [dict create macro "macro input" port [expr {$top ? "top port" : "partition port"}] \
  boundary "flat across a boundary" scan "scan shift" functional functional]

# every pattern not known here is kept and fails the run at the end
set unknown {}
proc unknown {text} {
  global unknown
  lappend unknown $text
}

proc hold_cell {inst} {
  return [regexp {^(hold|eco_hold|eco_flat)} [$inst getName]]
}
proc plain_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc combinational {master_name} {
  return [regexp {^(A2O1A1|A2O1A1O1|AND[2-5]|AO[0-9]+|AOI[0-9]+|BUF|CKINVDC|FA|HA|INV|MAJ|NAND[2-5]|NOR[2-5]|O2A1O1|OA[0-9]+|OAI[0-9]+|OR[2-5]|XNOR2|XOR2)x} $master_name]
}

# class of one endpoint pin
proc sink_class {iterm} {
  global top
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fake* $master_name]} {
      return macro
    }
    if {$top && $master_name in {qcu_slice qcu_hub}} {
      return boundary
    }
  } elseif {[string match SDFH* $master_name]} {
    if {$pin eq "SI"} {
      return scan
    }
    if {$pin in {D SE}} {
      return functional
    }
  } elseif {[string match ICG* $master_name]} {
    if {$pin in {ENA SE}} {
      return functional
    }
  } elseif {[combinational $master_name]} {
    return functional
  }
  unknown "sink [pin_name $iterm] ($master_name)"
  return ""
}

# class of the driver that starts a chain
proc source_class {iterm} {
  global top
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fake* $master_name]} {
      return functional
    }
    if {$top && $master_name in {qcu_slice qcu_hub}} {
      return boundary
    }
  } elseif {[string match SDFH* $master_name] && $pin eq "QN"} {
    return functional
  } elseif {[combinational $master_name] || [regexp {^TIE(HI|LO)x} $master_name]} {
    return functional
  }
  unknown "source [pin_name $iterm] ($master_name)"
  return ""
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}
proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# forward through hold cells, buffers and inverters to the endpoints
proc endpoint_classes {cell} {
  set found {}
  set seen [dict create [$cell getName] 1]
  set stack [list $cell]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach output [output_iterms $inst] {
      set net [$output getNet]
      if {$net eq "NULL"} {
        unknown "open output [pin_name $output]"
        continue
      }
      set sinks 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found port
          incr sinks
        } else {
          unknown "port [$bterm getName] ([$bterm getIoType]) on net [$net getName]"
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr sinks
        set sink [$iterm getInst]
        if {[hold_cell $sink] || [plain_cell $sink]} {
          if {![dict exists $seen [$sink getName]]} {
            dict set seen [$sink getName] 1
            lappend stack $sink
          }
          continue
        }
        lappend found [sink_class $iterm]
      }
      if {$sinks == 0} {
        unknown "net [$net getName] after [$cell getName] has no sink"
      }
    }
  }
  return [lsort -unique $found]
}

# back through hold cells, buffers and inverters to the driver
proc chain_source {cell} {
  set inst $cell
  set seen [dict create]
  while {1} {
    dict set seen [$inst getName] 1
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
      unknown "[$inst getName] has [llength $inputs] inputs"
      return ""
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      unknown "open input [pin_name [lindex $inputs 0]]"
      return ""
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    set ports [$net getBTerms]
    if {[llength $drivers] + [llength $ports] != 1} {
      unknown "net [$net getName] before [$cell getName] has [llength $drivers] drivers and [llength $ports] ports"
      return ""
    }
    if {[llength $ports]} {
      set bterm [lindex $ports 0]
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
      unknown "port [$bterm getName] ([$bterm getIoType]) drives [$cell getName]"
      return ""
    }
    set driver [[lindex $drivers 0] getInst]
    if {([hold_cell $driver] || [plain_cell $driver]) && ![dict exists $seen [$driver getName]]} {
      set inst $driver
      continue
    }
    return [source_class [lindex $drivers 0]]
  }
}

# hold cells
set hold_cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[hold_cell $inst]} {
    if {![regexp {^(HB[0-9]xp67|BUFx[0-9]+f?)_ASAP7_75t_[A-Z]+$} $master_name]} {
      unknown "hold cell [$inst getName] is a $master_name"
      continue
    }
    lappend hold_cells $inst
  } elseif {[regexp {^HB[0-9]xp67_} $master_name]} {
    unknown "delay cell [$inst getName] ($master_name) is not named as a hold cell"
  }
}

# classify
set unit [expr {double([$block getDbUnitsPerMicron])}]
set count [dict create]
set area [dict create]
set masters [dict create]
set mixed [dict create]
set sourced [dict create port 0 boundary 0]
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
foreach inst $hold_cells {
  set ends [lsearch -all -inline -not -exact [endpoint_classes $inst] ""]
  if {[llength $ends] == 0} {
    unknown "[$inst getName] reaches no known endpoint"
    continue
  }
  set matched $ends
  set source [chain_source $inst]
  if {$source in {port boundary}} {
    lappend matched $source
    dict incr sourced $source
  }
  set class ""
  foreach candidate $classes {
    if {$candidate in $matched} {
      set class $candidate
      break
    }
  }
  if {$class eq ""} {
    unknown "[$inst getName] matches $matched"
    continue
  }
  if {[llength $ends] > 1} {
    set names {}
    foreach candidate $classes {
      if {$candidate in $ends} {
        lappend names [dict get $labels $candidate]
      }
    }
    dict incr mixed [join $names " + "]
  }
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  dict incr masters "[$master getName] $class"
}

# scan shift links
# a link is an SI pin driven by a flop's QN through hold cells only, and the
# two flops share a clock leaf when their CLK pins are on one net
set links [dict create]
foreach key {same cross} {
  foreach kind {bare held cells} {
    dict set links $key,$kind 0
  }
}
set head_si 0
set other_si 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set depth 0
  set driver ""
  while {$net ne "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      break
    }
    set driver [lindex $drivers 0]
    set driver_inst [$driver getInst]
    if {![hold_cell $driver_inst] || $depth > 100} {
      break
    }
    incr depth
    set net [[lindex [input_iterms $driver_inst] 0] getNet]
    set driver ""
  }
  if {$driver eq "" && $net ne "NULL" && [llength [$net getBTerms]]} {
    incr head_si
    continue
  }
  if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    incr other_si
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set previous_leaf [[[$driver getInst] findITerm CLK] getNet]
  if {$leaf eq "NULL" || $previous_leaf eq "NULL"} {
    unknown "scan link into [$inst getName] has an open clock pin"
    continue
  }
  set key [expr {$leaf eq $previous_leaf ? "same" : "cross"}]
  dict incr links $key,[expr {$depth ? "held" : "bare"}]
  dict incr links $key,cells $depth
}

if {[llength $unknown]} {
  foreach text [lrange $unknown 0 49] {
    puts "hold classes: UNKNOWN $text"
  }
  puts "hold classes: FAIL [llength $unknown] unknown patterns in [$block getName] ($::env(QCU_HOLD_DB))"
  exit 1
}

# tables
set run_name [expr {[info exists ::env(QCU_HOLD_RUN)] ? $::env(QCU_HOLD_RUN) : ""}]
set lines {}
lappend lines "hold cells of [$block getName][expr {$run_name eq "" ? "" : ", run $run_name"}]"
lappend lines "database $::env(QCU_HOLD_DB)"
lappend lines ""
lappend lines [format "%-24s %8s %12s" class cells "area (um2)"]
set total_count 0
set total_area 0.0
foreach class $classes {
  lappend lines [format "%-24s %8d %12.2f" [dict get $labels $class] [dict get $count $class] [dict get $area $class]]
  incr total_count [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
lappend lines [format "%-24s %8d %12.2f" total $total_count $total_area]
lappend lines ""
lappend lines "cells whose chain starts at an input port: [dict get $sourced port]"
if {$top} {
  lappend lines "cells whose chain starts at a partition output: [dict get $sourced boundary]"
}
set mixed_count 0
foreach value [dict values $mixed] {
  incr mixed_count $value
}
lappend lines "cells whose endpoints mix classes: $mixed_count"
dict for {names value} $mixed {
  lappend lines [format "  %-46s %8d" $names $value]
}
lappend lines ""
set header [format "%-24s %8s" master cells]
foreach class $classes {
  append header [format " %12s" [lindex [dict get $labels $class] 0]]
}
lappend lines $header
set master_names {}
foreach key [dict keys $masters] {
  lappend master_names [lindex $key 0]
}
foreach master_name [lsort -unique $master_names] {
  set row ""
  set sum 0
  foreach class $classes {
    set value 0
    if {[dict exists $masters "$master_name $class"]} {
      set value [dict get $masters "$master_name $class"]
    }
    incr sum $value
    append row [format " %12d" $value]
  }
  lappend lines "[format "%-24s %8d" $master_name $sum]$row"
}
lappend lines ""
lappend lines "scan shift links (SI driven by the previous flop's QN through hold cells only)"
lappend lines [format "%-12s %8s %17s %10s %12s" leaf links "with hold cells" without "hold cells"]
foreach key {same cross} label {"same leaf" "cross leaf"} {
  set held [dict get $links $key,held]
  set bare [dict get $links $key,bare]
  lappend lines [format "%-12s %8d %17d %10d %12d" $label [expr {$held + $bare}] $held $bare [dict get $links $key,cells]]
}
lappend lines "SI pins on an input port through hold cells only: $head_si"
lappend lines "SI pins driven otherwise: $other_si"

set text [join $lines "\n"]
puts $text
if {[info exists ::env(QCU_HOLD_OUT)] && $::env(QCU_HOLD_OUT) ne ""} {
  set out [open $::env(QCU_HOLD_OUT) w]
  puts $out $text
  close $out
}
