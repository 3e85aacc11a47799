# test control buffers
# buffer_ports leaves out inputs that the SDC holds by case analysis, so
# scan_en and test_mode get their port buffers here, beside their pins. This
# runs after global placement, because the placer's timing mode removes
# buffers before it starts.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "port buffers: $name drives no net"
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -location [list [expr {$x / double($unit) + 1.0}] [expr {$y / double($unit)}]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# insert_buffer appends a number to the buffer's name, so the check follows the net
foreach name {scan_en test_mode} {
  set loads [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUFx* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port buffers: $name does not drive exactly one buffer"
  }
}

# scan chains, eight in the core domain and one in the APB domain
source flow/scan_stitch.tcl
