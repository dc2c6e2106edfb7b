read_db $::env(BUDGET_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# name, master, LEF class, area and whether an output drives a clock net
set channel [open $::env(BUDGET_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  puts $channel [format "%s\t%s\t%s\t%.6f\t%d" [$inst getName] [$master getName] [$master getType] $area $clock]
}
close $channel
