source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block
set db $::db

# start cells and their placement status, kept to lock them around legalization
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start_status]
remove_fillers
set fill_count [expr {$start_count - [llength [$block getInsts]]}]
puts "eco: $start_count cells at the start, $fill_count fill cells taken out"
set stream [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
  puts $stream [$inst getName]
}
close $stream

# load the global routes that the database keeps, so that only changed nets are routed again
estimate_parasitics -global_routing
global_route -start_incremental

# names as synthesis writes them, with brackets escaped in the database
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "eco: no master $name"
  }
  return $master
}

proc eco_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set added_cells {}
set added_flops {}
proc eco_gate {name master x y source} {
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  eco_place $inst $x $y
  lappend ::added_cells $inst
}

proc eco_flop {name master x y} {
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  eco_place $inst $x $y
  lappend ::added_cells $inst
  lappend ::added_flops $inst
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 902 "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# every net that gains or loses a pin is routed again
set ::touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 903 "eco: no instance $inst_name"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 904 "eco: no net $net_name"
  }
  reconnect [$inst findITerm $pin] $net
}

set removed_cells {}
proc eco_remove {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 905 "eco: no instance $name to remove"
  }
  lappend ::removed_cells $name
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# the patch written by patch_netlist.py
source $::env(ECO_PATCH)
puts "eco: [llength $added_cells] cells added, [llength $added_flops] of them flip-flops,\
  [llength $removed_cells] removed"

# clock, scan enable and scan chain of the new flip-flops
# the new flops take the scan enable of the flop of their register's unit nearest to them, and are
# stitched into that flop's chain right after it, nearest first
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

if {[llength $added_flops] > 0} {
  set unit [lindex [split [[lindex $added_flops 0] getName] .] 0]
  set neighbours {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [lsearch -exact $added_flops $inst] < 0
        && [string match "${unit}.*" [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      lappend neighbours $inst
    }
  }
  if {[llength $neighbours] == 0} {
    utl::error FLW 906 "eco: no scan flop in $unit to take the clock from"
  }
  set centre_x 0
  set centre_y 0
  foreach flop $added_flops {
    lassign [$flop getLocation] x y
    set centre_x [expr {$centre_x + $x}]
    set centre_y [expr {$centre_y + $y}]
  }
  set centre_x [expr {$centre_x / [llength $added_flops]}]
  set centre_y [expr {$centre_y / [llength $added_flops]}]
  set anchor ""
  set best 0
  foreach inst $neighbours {
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$anchor eq "" || $d < $best} {
      set anchor $inst
      set best $d
    }
  }
  set enable_net [[$anchor findITerm SE] getNet]
  set chain_net [[$anchor findITerm QN] getNet]
  puts "eco: new flops take scan enable [$enable_net getName] from [$anchor getName]"

  # the link from the anchor to the next scan input of its chain
  set next_si ""
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $anchor} {
      lappend next_si $iterm
    }
  }
  set next_port {}
  foreach bterm [$chain_net getBTerms] {
    lappend next_port $bterm
  }
  if {[llength $next_si] + [llength $next_port] != 1} {
    utl::error FLW 907 "eco: [$anchor getName] does not lead to exactly one scan input"
  }

  # order the new flops along a short path from the anchor
  set order {}
  set left $added_flops
  set current $anchor
  while {[llength $left] > 0} {
    set pick ""
    foreach flop $left {
      set d [distance $current $flop]
      if {$pick eq "" || $d < $best} {
        set pick $flop
        set best $d
      }
    }
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set current $pick
  }

  # each new flop takes the clock leaf of the nearest flop of the unit whose leaf has taken fewer
  # than 8 new flops, because 33 on one leaf in run E2 delayed its edge and broke hold at FF into
  # the flops that it already had
  set leaf_new [dict create]
  set leaf_limit 8
  set previous $chain_net
  foreach flop $order {
    set best_leaf ""
    set best_distance 0
    foreach inst $neighbours {
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq "NULL"} {
        continue
      }
      set taken [expr {[dict exists $leaf_new [$leaf getName]] ? [dict get $leaf_new [$leaf getName]] : 0}]
      if {$taken >= $leaf_limit} {
        continue
      }
      set d [distance $flop $inst]
      if {$best_leaf eq "" || $d < $best_distance} {
        set best_leaf $leaf
        set best_distance $d
      }
    }
    if {$best_leaf eq ""} {
      utl::error FLW 909 "eco: no clock leaf left for [$flop getName]"
    }
    dict incr leaf_new [$best_leaf getName]
    reconnect [$flop findITerm CLK] $best_leaf
    reconnect [$flop findITerm SE] $enable_net
    reconnect [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  dict for {leaf count} $leaf_new {
    puts "eco: clock leaf $leaf takes $count new flops"
  }
  # the chain's next link moves to the last new flop, and a port is fed through a net of its own
  if {[llength $next_si] == 1} {
    set iterm [lindex $next_si 0]
    reconnect $iterm $previous
    puts "eco: [llength $order] flops stitched between [$anchor getName] and\
      [[$iterm getInst] getName]"
  } else {
    utl::error FLW 908 "eco: the anchor ends its chain at a port, choose another"
  }
}

# legalize the new cells among locked start cells
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# wires of changed nets go, and the global router gives them new guides
set unwired 0
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: [dict size $touched_nets] nets changed, $unwired of them unwired"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

orfs_write_db $::env(ECO_OUT)
