# deliberate test bug, VDD straps on M6 drawn 2.4 um wide away from their VSS twins
set database build/flow/results/asap7/tile_binner/base/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M6]
set width [expr {round(2.4 * [$block getDbUnitsPerMicron])}]

set widened 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
      continue
    }
    odb::dbSBox_create $swire $layer [$wire xMin] [$wire yMin] [$wire xMax] [expr {[$wire yMin] + $width}] STRIPE
    incr widened
  }
}
if {$widened == 0} {
  utl::error FLW 931 "no VDD strap on M6 in $database"
}
puts "$widened VDD straps on M6 widened to [expr {double($width) / [$block getDbUnitsPerMicron]}] um"
write_db $database
