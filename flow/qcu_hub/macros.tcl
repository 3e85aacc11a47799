# primitive table
# the table stands in the south-west corner of the core, mirrored (MY) so
# that its west-edge pins face the input stage east of it. flush with two core
# edges, it leaves no short rows beside it.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend tables [$inst getName]
  }
}
if {[llength $tables] != 1} {
  error "macros: expected one primitive table, found [llength $tables]"
}

set name [lindex $tables 0]
place_macro -macro_name $name \
  -location [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}]] \
  -orientation MY
[$block findInst $name] setPlacementStatus FIRM
