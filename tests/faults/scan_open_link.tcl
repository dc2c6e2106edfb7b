# deliberate test bug, an open at the scan input of the last flop of chain 7
set database build/flow/results/asap7/tile_binner/base/6_final.odb
if {[info exists ::env(FAULT_DB)]} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

# from scan_out[7] back through its buffers to the flop that drives it
set net [[$block findBTerm {scan_out[7]}] getNet]
set flop ""
for {set depth 0} {$depth < 32 && $flop eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 901 "scan_out\[7\] has no driving flop"
  }
  set inst [$driver getInst]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set flop $inst
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
if {$flop eq ""} {
  utl::error FLW 902 "no flop found behind scan_out\[7\]"
}

set scan_input [$flop findITerm SI]
puts "opening [$flop getName]/SI on [[$scan_input getNet] getName]"
$scan_input disconnect
write_db $database
