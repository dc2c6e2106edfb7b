source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_DB)] eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# routed parasitics from the previous session, over a placement estimate for nets that change
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc corner_misses {label} {
  set misses 0
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "eco %s: corner %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr misses
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco $label: $electrical pins over their slew or load limit"
  return [expr {$misses + $electrical}]
}

proc pass_on {label} {
  puts "eco: $label, the database passes on without a new route"
  orfs_write_db $::env(ECO_OUT)
  set stream [open $::env(ECO_CHANGED) w]
  puts $stream 0
  close $stream
  exit
}

if {[corner_misses routed] == 0} {
  pass_on "timing met at every corner"
}

# start cells by name
set start_cells [dict create]
set stream [open $::env(ECO_START_CELLS)]
foreach line [split [string trim [read $stream]] "\n"] {
  dict set start_cells $line 1
}
close $stream

# threshold swap on failing setup paths, the patch's cells first and then any cell of the path
# R, L and SL differ in the implant alone and keep every pin and wire, so a swap needs no new route;
# clock cells keep their masters so that the tree stays balanced
set db [ord::get_db]
proc swap_pass {patch_only} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      set inst [$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
      }
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        continue
      }
      if {$patch_only && [dict exists $::start_cells [$inst getName]]} {
        continue
      }
      dict set candidates [$inst getName] $inst
    }
  }
  set count 0
  dict for {name inst} $candidates {
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set master [[$inst getMaster] getName]
    if {$clock || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      continue
    }
    set faster [$::db findMaster [expr {$flavour eq "R" ? "${stem}L" : "${stem}SL"}]]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      puts "eco: [$inst getName] from $master to [$faster getName]"
      incr count
    }
  }
  return $count
}
set block [ord::get_db_block]
set ::block $block
set ::db $db
set ::start_cells $start_cells
proc setup_met {} {
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -max -corner $corner] < 0} {
      return 0
    }
  }
  return 1
}
foreach patch_only {1 1 1 0 0 0} {
  if {[setup_met]} {
    break
  }
  set count [swap_pass $patch_only]
  puts "eco: threshold swap, [expr {$patch_only ? {the patch's cells} : {any cell}}], $count cells"
  if {[corner_misses swapped] == 0} {
    pass_on "timing met after the threshold swap"
  }
}

# start cells keep their masters and places, so only the patch's cells are sized and new buffers
# are added
set held 0
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    incr held
  }
}
puts "eco: $held start cells held"

# estimate the placement again after the fill is taken out, or the repair refuses to start (EST-0104)
# the routed nets keep their extracted parasitics, and nets that the repair changes are estimated
# from the placement, because estimates from the database's guides stopped run E2 with RSZ-0074 on
# a net that the patch had given five more loads
remove_fillers
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 10 -verbose

# hold, a kit hold cell in front of each endpoint of the patch that misses, or of a start flop on a
# clock leaf that took new flops
# repair_timing -hold stopped with RSZ-3009 in run E2, because it works on every endpoint under its
# margin and the start cells' loads may not be buffered, so the patch's own endpoints are mended
# directly, one cell a round
# the hold cells are made here and not by the resizer, so start cells may take a new net on an
# input pin again (ODB-0370 refuses to disconnect a pin of a cell that is held); they keep their
# masters and places
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set hold_master [$db findMaster HB4xp67_ASAP7_75t_R]
set hold_count 0
# clock leaves that took new flops, whose later edge moves hold at the start flops on them
set new_leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![dict exists $start_status [$inst getName]]} {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
      dict set new_leaves [[$clock_iterm getNet] getName] 1
    }
  }
}
for {set round 0} {$round < 4} {incr round} {
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max 2 -group_path_count 500 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    # a start cell's pin counts as the patch's when the patch drives it, as at the read data
    # flip-flops, where run E2 left -10.3 ps at FF with start cells' pins left out
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    set leaf ""
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
      set leaf [[$clock_iterm getNet] getName]
    }
    if {[dict exists $start_status [$inst getName]] && ($driver eq "" || [dict exists $start_status $driver])
        && ![dict exists $new_leaves $leaf]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr hold_count
    set buffer [odb::dbInst_create $block $hold_master eco_hold_$hold_count]
    set output [odb::dbNet_create $block eco_hold_net_$hold_count]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: hold cell eco_hold_$hold_count in front of $name"
    incr mended
  }
  if {$mended == 0} {
    break
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
puts "eco: $hold_count hold cells"
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
global_route -end_incremental
corner_misses repaired
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by the repair"

orfs_write_db $::env(ECO_OUT)
set stream [open $::env(ECO_CHANGED) w]
puts $stream 1
close $stream
