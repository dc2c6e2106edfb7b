global macro_clock_pins
set block [ord::get_db_block]

proc clock_buffer {inst} {
  return [regexp {^(BUFx|CKBUF|HB)} [[$inst getMaster] getName]]
}

# buffered nets at and below a clock net
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![clock_buffer $inst]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$out getNet]]
      }
    }
  }
  return $found
}

# leaf when a load is not a clock buffer
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {![clock_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getAvgXY]
    }
  }
  return ""
}

# macro clock pins grouped by macro
set macro_pins [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}

set moved 0
set buffer_index 0
# hang each clock pin of a held-back macro on a leaf buffer of its own beside the pin, fed like
# the nearest leaf buffer of its branch
# a copy of the leaf driver on both pins (a BUFx24 with 50 fF) clocked the macros 15 to 35 ps after
# the earliest flip-flop of their branch in run P17, and a BUFx12f on one pin is the fastest size
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 791 "clock net $net_name of $inst_name is gone after the tree"
  }
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    lassign [[$inst findITerm $pin_name] getAvgXY] ok pin_x pin_y
    if {!$ok} {
      utl::error FLW 792 "$inst_name/$pin_name has no pin shape"
    }
    set best ""
    set best_distance 0
    foreach net [tree_nets $root] {
      if {![leaf_net $net]} {
        continue
      }
      lassign [driver_xy $net] found x y
      if {$found ne "1"} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 793 "no leaf net below $net_name for $inst_name"
    }
    set leaf_driver ""
    foreach iterm [$best getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set leaf_driver [$iterm getInst]
      }
    }
    set feed [[$leaf_driver findITerm A] getNet]
    incr buffer_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "clock_macro_$buffer_index"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set leaf [odb::dbNet_create $block "clock_macro_${buffer_index}_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    [$inst findITerm $pin_name] connect $leaf
    incr moved
    puts [format "clock tree: %s/%s on its own leaf buffer from %s, whose nearest leaf driver was %.1f um away" \
      $inst_name $pin_name [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
if {$moved != 20} {
  utl::error FLW 794 "hung $moved of 20 macro clock pins on the tree"
}
detailed_placement

# constraints on the built tree
# read the constraints again, so that the port budgets follow the built tree (at_mean_arrival)
set ::clock_tree_built 1
read_sdc $::env(BINNER_SDC)

# branch balance
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
clock_balance::run

# scan chains by leaf
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl
scan_reorder::run $::env(SCAN_CHAINS)
detailed_placement
estimate_parasitics -placement
clock_balance::report_spread

# subtree and leaf balance at the slow corner
# aim 25 ps below the 80 ps limit, to leave room for routing and for the typical and fast corners
clock_balance::subtrees 55
clock_balance::macros 55
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
clock_leaves::balance "clock leaves" 55 10 {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
clock_balance::report_spread
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_unrepaired.sdc

# setup and hold repair on the built tree
source $::env(PROJECT_DIR)/flow/repair_timing.tcl
repair_timing_helper
set result [catch {detailed_placement} message]
if {$result != 0} {
  utl::error FLW 795 "detailed placement after the tree's timing repair failed: $message"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
