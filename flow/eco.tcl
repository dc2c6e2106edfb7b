source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(BINNER_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/eco_common.tcl

# do not extract in this session, because extraction rewrites every wire without the router's
# patches and the detailed route would then meet millions of markers on untouched nets
# read the previous session's parasitics over a placement estimate, so that the nets changed by
# the repair are estimated afresh
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# ECO_SKEW=0 skips the leaf balance and ECO_SWAP=0 the threshold swap, to run the full repair on a
# database whose miss the swap alone would close
set leaf_balance [expr {[info exists ::env(ECO_SKEW)] ? $::env(ECO_SKEW) : 1}]
if {$leaf_balance} {
  source $::env(PROJECT_DIR)/flow/eco_skew.tcl
}

# slew and load limits count as much as slack, because detailed route can lengthen a wide net past
# its slew limit while every path still meets timing (73 load pins of one 116-load enable net at
# 397 ps against 320 in run P23)
set timing_misses [corner_slacks routed]
set electrical_misses [electrical_misses routed]
if {$timing_misses == 0 && $electrical_misses == 0} {
  puts "eco: timing met at every corner, the database passes on as routed"
  orfs_write_db $::env(ECO_REPAIRED)
  exit
}
set electrical_nets [electrical_nets]
if {$timing_misses == 0} {
  puts "eco: timing met at every corner, [dict size $electrical_nets] nets to repair for slew or load"
}

# threshold swap on failing setup paths
# swap only among the R, L and SL flavours, which differ in the implant alone and keep every pin
# and wire, and leave clock cells as they are so that the tree stays balanced
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]
set swap_margin [expr {[info exists ::env(ECO_SWAP_MARGIN)] ? $::env(ECO_SWAP_MARGIN) : 3}]
# a database that meets timing gets no swap, so that only its slew and load misses are repaired
set threshold_swap [expr {$timing_misses > 0 && ([info exists ::env(ECO_SWAP)] ? $::env(ECO_SWAP) : 1)}]
set db [ord::get_db]
set swapped 0
for {set pass 0} {$threshold_swap && $pass < 8} {incr pass} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $swap_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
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
    set faster [$db findMaster [expr {$flavour eq "R" ? "${stem}L" : "${stem}SL"}]]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr count
    }
  }
  incr swapped $count
  puts "eco: threshold swap pass $pass, $count cells"
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped cells swapped to a faster threshold"
if {$swapped > 0 && [corner_slacks swapped] == 0 && $electrical_misses == 0} {
  puts "eco: timing met at every corner after the threshold swap, no net is rerouted"
  orfs_write_db $::env(ECO_REPAIRED)
  exit
}

# routed pins of every net
# a pin is recorded by its shapes rather than its master, so that a threshold swap, which keeps
# every shape, leaves the net as routed
proc pin_layout {master} {
  set name [$master getName]
  if {![dict exists $::pin_layouts $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set shapes [lsort $shapes]
    if {![dict exists $::layout_ids $shapes]} {
      dict set ::layout_ids $shapes [dict size $::layout_ids]
    }
    dict set ::pin_layouts $name [dict get $::layout_ids $shapes]
  }
  return [dict get $::pin_layouts $name]
}
set ::pin_layouts [dict create]
set ::layout_ids [dict create]

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [pin_layout [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set routed_pins [net_pins $block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# hold wide nets
# the router rebuilds a net whole once one of its pins changes, and the 85-sink skid select net
# lost 27 ps when it was routed again in run P15, so routed nets of more than 32 loads get no
# buffer, clone or split and keep their pins through the repair
set wide_loads 32
set wide_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] - 1 > $wide_loads} {
    # a wide net over a slew or load limit is left free, so that repair_design can buffer it
    if {[dict exists $electrical_nets $net]} {
      puts "eco: wide net [$net getName] over a slew or load limit is left free for repair"
      continue
    }
    $net setDoNotTouch 1
    lappend wide_nets $net
  }
}
puts "eco: [llength $wide_nets] routed nets of more than $wide_loads loads held"

# parasitics for the repair
# estimate the placement again first, because the swaps above leave their nets marked stale and
# the repair commands refuse to start on that (EST-0104)
# load the global routes from the guides that the database keeps, because repair_timing on a
# routed design builds its buffer trees from them and a new session has none (RSZ-0074)
remove_fillers
estimate_parasitics -placement
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# set the wide nets' wires aside
# the global router unwires every net that a repair move touches, a threshold swap of one sink
# included, so the wires are taken off before and put back once the pins are known to be unchanged
set wide_wires [dict create]
foreach net $wide_nets {
  set wire [$net getWire]
  $wire detach
  dict set wide_wires [$net getName] $wire
}
global_route -start_incremental

# design and timing repair
# the kit's hold cells fall under the do-not-use pattern *xp* and are allowed for hold repair only
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
# a database that met timing when routed gets a timing repair only if the design repair leaves a
# miss, so that the ECO changes no more than its slew and load misses need
repair_design -verbose
electrical_misses designed
if {$timing_misses > 0 || [corner_slacks designed] > 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  unset_dont_use $hold_cells
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  set_dont_use $hold_cells
}

# restore resized cells on wide nets
# a threshold swap keeps every pin and stays, while a cell of another size goes back to its
# routed master and is held, and the repair runs again around it
set restored 0
foreach net $wide_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
      continue
    }
    set master [$db findMaster [lindex [dict get $routed_cells $name] 0]]
    if {[pin_layout [$inst getMaster]] != [pin_layout $master]} {
      puts "eco: $name on [$net getName] back from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      $inst setDoNotTouch 1
      incr restored
    }
  }
}
puts "eco: $restored cells on wide nets restored to their routed size"
if {$restored > 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  unset_dont_use $hold_cells
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  set_dont_use $hold_cells
}
corner_slacks repaired
foreach net $wide_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

# legalize changed cells only
# cells swapped in threshold only stay in place, and new or resized cells are padded by two sites
# on each side, so that none abuts a cell whose pins are already wired
set locked {}
set swapped_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $routed_cells $name]} {
    lassign [dict get $routed_cells $name] master_name x y
    if {[list $x $y] eq [$inst getLocation]
        && [pin_layout [$db findMaster $master_name]] == [pin_layout [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      if {$master_name ne [[$inst getMaster] getName]} {
        lappend swapped_cells $inst
      }
      continue
    }
  }
  dpl::set_padding_inst $inst 2 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]
      || [dict get $routed_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed cells added, resized or moved, [llength $swapped_cells] of them swapped in\
  threshold only"

# ripup of changed nets
# a wide net whose pins changed gets its wire back before the incremental global route, so that
# the router unwires it and frees its tracks, and the others get theirs back after it
set repaired_pins [net_pins $block]
dict for {name wire} $wide_wires {
  if {[dict get $routed_pins $name] ne [dict get $repaired_pins $name]} {
    $wire attach [$block findNet $name]
    dict unset wide_wires $name
  }
}

# unwire other nets with changed pins only after the incremental global route, which unwires
# those that it found itself, because a wire removed earlier leaves its tracks counted as used
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
dict for {name wire} $wide_wires {
  $wire attach [$block findNet $name]
}
puts "eco: [dict size $wide_wires] of [llength $wide_nets] wide nets keep their wires"
set changed_nets 0
set unwired 0
dict for {name pins} $repaired_pins {
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} {
    continue
  }
  incr changed_nets
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: $changed_nets nets changed, $unwired of them unwired after the global route"
foreach net $wide_nets {
  if {[$net getWire] eq "NULL"} {
    puts "eco: wide net [$net getName] is routed again"
  }
}

orfs_write_db $::env(ECO_REPAIRED)
