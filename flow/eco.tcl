# The last timing repair, on the routed and filled database.
#
# Parasitics are extracted from the routed wires and read into each corner. Where a corner misses
# setup or hold, the fillers come out, the existing cells are locked, repair_timing adds and resizes
# cells, only those are legalised, the nets whose pins changed lose their wires, and global and
# detailed routing finish them before the rows are filled again. A database that meets timing at
# both corners passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(BINNER_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_eco_start.spef

# A bare bracket in a name reads as a bus bit in a parasitics file, so instance and internal net
# names that the project's scripts gave with one (synthesis escapes its own) take an underscore
# instead. Port nets keep their bus names.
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

# Extraction drops the router's patches from the database in memory, so the database passes on
# as it stands here.
orfs_write_db $::env(ECO_OUT)

proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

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

extract_and_read $spef
if {[corner_slacks start] == 0} {
  puts "eco: timing met at every corner, the database is left as routed"
  exit
}

# The repair below is off unless ECO_REPAIR is 1. On the first routed database its detailed route
# of the 676 changed nets did not converge (3 million markers after the first pass), so the
# misses are reported and the database goes on as routed.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) != 1} {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  puts "eco: repair off, the database is left as routed with the misses above"
  exit
}

# The repair works on the extracted database, whose router patches are gone, so its result needs
# the patches back from the routed database before it can be used; it stays off until then.

# cells as they stand before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing_helper
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of every cell that is new, moved or resized lose their wires
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells added, moved or resized, [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_and_read $::env(RESULTS_DIR)/5_eco_end.spef
corner_slacks end
orfs_write_db $::env(ECO_OUT)
