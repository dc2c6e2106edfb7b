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

if {[corner_slacks routed] == 0} {
  puts "eco: timing met at every corner, the database passes on as routed"
  orfs_write_db $::env(ECO_REPAIRED)
  exit
}

# threshold swap on failing setup paths
# swap only among the R, L and SL flavours, which differ in the implant alone and keep every pin
# and wire, and leave clock cells as they are so that the tree stays balanced
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]
set swap_margin [expr {[info exists ::env(ECO_SWAP_MARGIN)] ? $::env(ECO_SWAP_MARGIN) : 3}]
set threshold_swap [expr {[info exists ::env(ECO_SWAP)] ? $::env(ECO_SWAP) : 1}]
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
if {$swapped > 0 && [corner_slacks swapped] == 0} {
  puts "eco: timing met at every corner after the threshold swap, no net is rerouted"
  orfs_write_db $::env(ECO_REPAIRED)
  exit
}

# routed pins of every net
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
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
global_route -start_incremental

# design and timing repair
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
corner_slacks repaired

# legalize changed cells only
# pad changed cells by two sites on each side, so that none abuts a cell whose pins are
# already wired
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $routed_cells $name]
      && [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dpl::set_padding_inst $inst 2 2
  }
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
puts "eco: $changed cells added, resized or moved"

# ripup of changed nets
# unwire other nets with changed pins only after the incremental global route, which unwires
# those that it found itself, because a wire removed earlier leaves its tracks counted as used
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set changed_nets 0
set unwired 0
dict for {name pins} [net_pins $block] {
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

orfs_write_db $::env(ECO_REPAIRED)
