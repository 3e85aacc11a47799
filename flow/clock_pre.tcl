# memory clock pins
# the tree builder puts every macro on a tree of its own, clocked well ahead of
# the registers. their clock pins are taken off the net here and hung on the
# nearest register leaf by clock_post.tcl.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 903 "clock: [llength $::memory_clock_pins] memory clock pins taken off the tree"
