# Sourced by the flow ahead of clock_tree_synthesis (PRE_CTS_TCL).
#
# The tree builder gives macros a tree of their own, which clocks them well before the flip-flops
# around them. The macros' clock pins are therefore taken off their nets here, and
# flow/clock_tree_post.tcl hangs each one on the nearest leaf net of its own branch once the tree
# is built, so that a macro is clocked like the flip-flops of its branch.
global macro_clock_pins
set macro_clock_pins {}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeregfile_128x64"} {
    foreach pin_name {rclk wclk} {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 781 "[$inst getName]/$pin_name is on no net before the clock tree"
      }
      lappend macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
      $iterm disconnect
    }
  }
}
if {[llength $macro_clock_pins] != 20} {
  utl::error FLW 782 "expected 20 macro clock pins, found [llength $macro_clock_pins]"
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins held back from the tree builder"
