# Reorders each scan chain along the built clock tree, sourced by flow/clock_tree_post.tcl.
#
# flow/scan_stitch.tcl stitches after global placement, before the tree exists, so neighbours in a
# chain often sit on different leaves. A shift path between leaves shares only the upper tree, and
# on-chip variation on the rest needs a hold buffer on most of them. Here every chain keeps its
# flops and its clock branches in their order, and within a branch runs leaf by leaf, each leaf
# taken nearest to where the chain stands and its flops in nearest-neighbour order.

namespace eval scan_reorder {}

proc scan_reorder::scan_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

proc scan_reorder::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# the clock branch of a leaf net: the first net up the tree that no clock buffer drives
proc scan_reorder::branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "" || ![regexp {^(BUFx|CKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# the next flop of a chain: the scan flop whose SI is on the net, or behind buffers on it
proc scan_reorder::next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12} {incr depth} {
    set below {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend below [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $below
  }
  return ""
}

proc scan_reorder::distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# nearest-neighbour order of flops from a point
proc scan_reorder::walk {flops start} {
  set ordered {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set d [distance $here [$flop getLocation]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set here [$flop getLocation]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

proc scan_reorder::run {chain_count} {
  set block [ord::get_db_block]
  set joints_before 0
  set joints_after 0
  set total 0
  for {set index 0} {$index < $chain_count} {incr index} {
    # The chain starts behind the port's input buffer, which is added where the flow gave none.
    set port [$block findBTerm "scan_in\[$index\]"]
    set in_net [$port getNet]
    set loads [$in_net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set in_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
      set box [$port getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $in_net
      [$buffer findITerm Y] connect $buffered
      set in_net $buffered
    }
    set chain {}
    set net $in_net
    while {1} {
      set flop [next_flop $net]
      if {$flop eq ""} {
        break
      }
      lappend chain $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $chain] == 0} {
      utl::error FLW 811 "scan chain $index has no flops"
    }
    set out_driver [driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$out_driver eq ""} {
      utl::error FLW 812 "scan_out\[$index\] has no driver"
    }
    set end_load [[$out_driver getInst] findITerm A]

    # segments of one branch, kept in order; leaves within a segment
    set segments {}
    set previous_branch ""
    foreach flop $chain {
      set leaf [[$flop findITerm CLK] getNet]
      set name [branch $leaf]
      if {$name ne $previous_branch} {
        lappend segments [dict create]
        set previous_branch $name
      }
      set segment [lindex $segments end]
      dict lappend segment [$leaf getName] $flop
      lset segments end $segment
    }
    set here [[lindex $chain 0] getLocation]
    set ordered {}
    foreach segment $segments {
      set leaves [dict keys $segment]
      while {[llength $leaves] > 0} {
        set best 0
        set best_distance ""
        set position 0
        foreach leaf $leaves {
          foreach flop [dict get $segment $leaf] {
            set d [distance $here [$flop getLocation]]
            if {$best_distance eq "" || $d < $best_distance} {
              set best $position
              set best_distance $d
            }
          }
          incr position
        }
        set leaf [lindex $leaves $best]
        set leaves [lreplace $leaves $best $best]
        set run [walk [dict get $segment $leaf] $here]
        lappend ordered {*}$run
        set here [[lindex $run end] getLocation]
      }
    }

    # joints between leaves, before and after
    foreach list [list $chain $ordered] counter {joints_before joints_after} {
      set previous ""
      foreach flop $list {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }

    # A chain must not end on a synchronizer's first stage, whose output the crossing check follows.
    if {[regexp {^u_rst_(core|ctl)\.meta} [[lindex $ordered end] getName]]} {
      set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
    }

    # rewire
    $end_load disconnect
    set previous $in_net
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $end_load connect $previous
    incr total [llength $ordered]
  }
  puts "scan reorder: $total flops in $chain_count chains, shift paths between leaves $joints_before before and $joints_after after"
  if {$total != [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^SDFH}]]} {
    utl::error FLW 813 "the chains hold $total flops, not every scan flop"
  }
}
