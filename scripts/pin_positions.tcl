# usage: openroad -exit -no_init scripts/pin_positions.tcl with ODB set in the environment
read_db $::env(ODB)
set block [ord::get_db_block]

# one line a pin shape, sorted, so that two layouts compare with diff
set lines {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [format "%s %s %.3f %.3f %.3f %.3f" [$bterm getName] \
        [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
foreach line [lsort $lines] {
  puts $line
}
