# deliberate test bug, every clock gate enable tied high
set database build/flow/results/asap7/tile_binner/base/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 921 "no clock gates in $database"
}

# one tie cell beside the first gate drives every enable
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] gate_enable_tie]
set location [[lindex $gates 0] getLocation]
$tie setLocation [lindex $location 0] [lindex $location 1]
$tie setPlacementStatus PLACED
set high [odb::dbNet_create $block gate_enable_high]
[$tie findITerm H] connect $high

foreach gate $gates {
  set enable [$gate findITerm ENA]
  puts "[$gate getName]/ENA moved from [[$enable getNet] getName] to [$high getName]"
  $enable disconnect
  $enable connect $high
}
write_db $database
