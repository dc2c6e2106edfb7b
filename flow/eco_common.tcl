set block [ord::get_db_block]

# replace bare brackets in instance and internal net names with underscores, because a
# parasitics file reads them as bus bits (synthesis escapes its own, and port nets keep theirs)
# rename alike in every ECO session, so that the parasitics match the next session's names
set renamed 0
set objects [$block getInsts]
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    lappend objects $net
  }
}
foreach object $objects {
  set name [$object getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $object rename [regsub -all {\[([0-9]+)\]} $name {_\1}]
    incr renamed
  }
}
puts "eco: $renamed names with bare brackets renamed"

proc corner_slacks {label} {
  set misses 0
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "eco %s: corner %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr misses
    }
  }
  return $misses
}

# pins over their slew or load limit at any corner (Liberty's limits; fanout has none)
proc electrical_misses {label} {
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  puts "eco $label: $slew pins over their slew limit, $load pins over their load limit"
  return [expr {$slew + $load}]
}

# nets with a pin over its slew or load limit, as odb nets, read from the violator report
# a pin that the report names and the session cannot find stops the stage
proc electrical_nets {} {
  set file $::env(REPORTS_DIR)/5_eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set nets [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      utl::error FLW 781 "eco: pin $name of the slew and load report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      utl::error FLW 782 "eco: no net on pin $name of the slew and load report"
    }
    dict set nets [sta::sta_to_db_net $net] 1
  }
  return $nets
}
