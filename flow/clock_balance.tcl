namespace eval clock_balance {
  variable buffer_master BUFx4_ASAP7_75t_L
  variable step_estimate 24.0
  variable chains 0
}

proc clock_balance::clock_buffer {inst} {
  return [regexp {^(BUFx|CKBUF|HB)} [[$inst getMaster] getName]]
}

proc clock_balance::clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# flip-flops, latches and macros, not the builder's dummy loads
proc clock_balance::sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

proc clock_balance::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_balance::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# sink pins below a net, stopping at clock gates
proc clock_balance::walk {net sinks_name gates_name} {
  upvar 1 $sinks_name sinks
  upvar 1 $gates_name gates
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[clock_buffer $inst]} {
      # the builder's dummy loads drive nothing
      set below [output_net $inst]
      if {$below ne "NULL"} {
        walk $below sinks gates
      }
    } elseif {[clock_gate $inst]} {
      lappend gates $inst
    } elseif {[sink $inst]} {
      lappend sinks $iterm
    }
  }
}

# no clock gate below the net
proc clock_balance::free {net} {
  set sinks {}
  set gates {}
  walk $net sinks gates
  return [expr {[llength $gates] == 0}]
}

# free nets and gate outputs below a net
proc clock_balance::branch_roots {net} {
  if {[free $net]} {
    return [list $net]
  }
  set roots {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[clock_buffer $inst] || [clock_gate $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend roots {*}[branch_roots $below]
      }
    }
  }
  return $roots
}

proc clock_balance::mean_latency {net} {
  set sinks {}
  set gates {}
  walk $net sinks gates
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set pin [get_pins [$iterm getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 801 "clock branch [$net getName] has no timed sink"
  }
  return [list [expr {$total / $count}] $count]
}

# chain growth at the end net
proc clock_balance::grow {end count {master_name ""}} {
  variable buffer_master
  variable chains
  set block [ord::get_db_block]
  if {$master_name eq ""} {
    set master_name $buffer_master
  }
  set master [[ord::get_db] findMaster $master_name]
  set loads [loads $end]
  set location {0 0}
  foreach iterm [$end getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set location [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$end getBTerms] {
    set box [$bterm getBBox]
    set location [list [$box xMin] [$box yMin]]
  }
  set added {}
  set previous $end
  for {set index 0} {$index < $count} {incr index} {
    incr chains
    while {[$block findInst "clock_balance_$chains"] ne "NULL"} {
      incr chains
    }
    set inst [odb::dbInst_create $block $master "clock_balance_$chains"]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    set next [odb::dbNet_create $block "clock_balance_${chains}_net"]
    $next setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $next
    lappend added $inst
    set previous $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  return $added
}

# chain shrink at the last buffer
proc clock_balance::shrink {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [loads $output]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# delay every branch to the latest one by a buffer chain at its root, because the tree builder
# balances each gated net on its own and builds ctl_clk apart from clk, which it is timed with
proc clock_balance::run {} {
  variable step_estimate
  set block [ord::get_db_block]
  set roots {}
  foreach port {clk ctl_clk} {
    set net [[$block findBTerm $port] getNet]
    if {$port eq "ctl_clk"} {
      lappend roots $net
    } else {
      lappend roots {*}[branch_roots $net]
    }
  }
  # root net, buffer chain and step per branch
  set branches {}
  foreach net $roots {
    lappend branches [dict create root $net chain {} step $step_estimate last ""]
  }
  set target ""
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach branch $branches {
      set root [dict get $branch root]
      set chain [dict get $branch chain]
      set top [expr {[llength $chain] > 0 ? [[[lindex $chain end] findITerm Y] getNet] : $root}]
      lappend means [mean_latency $top]
    }
    if {$target eq ""} {
      set target 0.0
      foreach entry $means {
        set target [expr {max($target, [lindex $entry 0])}]
      }
    }
    set changed 0
    set updated {}
    foreach branch $branches entry $means {
      lassign $entry mean count
      set chain [dict get $branch chain]
      set last [dict get $branch last]
      if {$last ne ""} {
        lassign $last previous_mean previous_length
        set moved [expr {[llength $chain] - $previous_length}]
        if {$moved != 0 && ($mean - $previous_mean) / $moved > 5.0} {
          dict set branch step [expr {($mean - $previous_mean) / $moved}]
        }
      }
      dict set branch last [list $mean [llength $chain]]
      set step [dict get $branch step]
      set short [expr {$target - $mean}]
      set buffers 0
      # leave a branch within 0.6 of a step of the target, because one buffer moves it a whole step
      if {$short > 0.6 * $step} {
        set buffers [expr {max(1, int(round($short / $step)))}]
        set top [expr {[llength $chain] > 0 ? [[[lindex $chain end] findITerm Y] getNet] : [dict get $branch root]}]
        lappend chain {*}[grow $top $buffers]
      } elseif {$short < -0.6 * $step && [llength $chain] > 0} {
        set buffers [expr {-min([llength $chain], max(1, int(round(-$short / $step))))}]
        for {set index 0} {$index < -$buffers} {incr index} {
          shrink [lindex $chain end]
          set chain [lrange $chain 0 end-1]
        }
      }
      dict set branch chain $chain
      puts [format "clock balance round %d: %-28s %5d sinks, mean %6.1f ps, target %6.1f ps, %+d buffers, chain %d" \
        $round [[dict get $branch root] getName] $count $mean $target $buffers [llength $chain]]
      if {$buffers != 0} {
        incr changed
      }
      lappend updated $branch
    }
    set branches $updated
    if {$changed == 0} {
      break
    }
  }
  return $target
}

# macro leaf buffers
# aim every macro clock pin at the earliest flip-flop of its branch, because each macro input has
# 50 ps of hold from a staging register one inverter away
# a late pin steps down a ladder of feeds and thresholds, and a step that takes it below the
# latest sink less the target is undone, so that the spread stays within the target. An early pin
# steps up the ladder until it is within the target. Where the flip-flops alone fill the target, a
# pin may lead the earliest of its branch by up to 10 ps.
proc clock_balance::macros {target} {
  set block [ord::get_db_block]
  set roots [branch_roots [[$block findBTerm clk] getNet]]

  # leaf buffers by branch, each with its rung on the ladder
  set leaves [dict create]
  foreach root $roots {
    set sinks {}
    set gates {}
    walk $root sinks gates
    foreach iterm $sinks {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        set inst [$driver getInst]
        set feed [[$inst findITerm A] getNet]
        set upper ""
        foreach feed_driver [$feed getITerms] {
          if {[$feed_driver getIoType] eq "OUTPUT" && [clock_buffer [$feed_driver getInst]]} {
            set upper [[[$feed_driver getInst] findITerm A] getNet]
          }
        }
        dict set leaves [$inst getName] [dict create root $root pin $iterm feed $feed upper $upper \
          rung 3 direction 0 done 0]
      }
    }
  }

  set moves 0
  for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set latest -1e9
    set earliest [dict create]
    foreach root $roots {
      set sinks {}
      set gates {}
      walk $root sinks gates
      set early 1e9
      foreach iterm $sinks {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
          continue
        }
        set latest [expr {max($latest, $arrival)}]
        if {![[[$iterm getInst] getMaster] isBlock]} {
          set early [expr {min($early, $arrival)}]
        }
      }
      dict set earliest [$root getName] $early
    }

    set changed 0
    dict for {name leaf} $leaves {
      if {[dict get $leaf done]} {
        continue
      }
      set arrival [get_property [get_pins [[dict get $leaf pin] getName]] arrival_max_rise]
      set aim [dict get $earliest [[dict get $leaf root] getName]]
      set floor [expr {min($latest - $target, $aim - 10.0)}]
      set rung [dict get $leaf rung]
      set direction [dict get $leaf direction]
      set last [expr {[dict get $leaf upper] eq "" ? 4 : 8}]
      if {$arrival < $floor && $direction > 0} {
        incr rung -1
        dict set leaf done 1
      } elseif {$arrival < $floor && $rung > 0} {
        incr rung -1
        dict set leaf direction -1
      } elseif {$arrival > $aim && $direction >= 0 && $rung < $last} {
        incr rung
        dict set leaf direction 1
      } else {
        dict set leaf done 1
      }
      puts [format "clock balance round %d: %s at %.1f ps, branch earliest %.1f ps, floor %.1f ps, rung %d" \
        $round [[dict get $leaf pin] getName] $arrival $aim $floor $rung]
      if {$rung != [dict get $leaf rung]} {
        macro_rung $name $leaf $rung
        dict set leaf rung $rung
        incr changed
        incr moves
      }
      dict set leaves $name $leaf
    }
    if {$changed == 0} {
      break
    }
  }
  return $moves
}

# ladder of a macro leaf buffer, latest first
# rungs 0 to 4 feed it like the leaf buffers nearby and 5 to 8 from one level up, through a step
# buffer at rungs 0, 1, 5 and 6, each in the threshold given below
proc clock_balance::macro_rung {name leaf rung} {
  variable buffer_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inst [$block findInst $name]
  set flavour [lindex {R L R L SL L SL L SL} $rung]
  regexp {^(.*_ASAP7_75t_)} [[$inst getMaster] getName] -> stem
  $inst swapMaster [$db findMaster $stem$flavour]

  [$inst findITerm A] disconnect
  set step [$block findInst ${name}_step]
  if {$step ne "NULL"} {
    set step_net [[$step findITerm Y] getNet]
    odb::dbInst_destroy $step
    odb::dbNet_destroy $step_net
  }
  set source [dict get $leaf [expr {$rung <= 4 ? "feed" : "upper"}]]
  if {$rung in {0 1 5 6}} {
    regexp {^(.*_ASAP7_75t_)} $buffer_master -> step_stem
    set step [odb::dbInst_create $block [$db findMaster $step_stem$flavour] ${name}_step]
    $step setLocation {*}[$inst getLocation]
    $step setPlacementStatus PLACED
    $step setSourceType TIMING
    set step_net [odb::dbNet_create $block ${name}_step_net]
    $step_net setSigType CLOCK
    [$step findITerm A] connect $source
    [$step findITerm Y] connect $step_net
    [$inst findITerm A] connect $step_net
  } else {
    [$inst findITerm A] connect $source
  }
}

# sink arrival spread at the slow corner
proc clock_balance::report_spread {} {
  set block [ord::get_db_block]
  set sinks {}
  set gates {}
  foreach port {clk ctl_clk} {
    walk [[$block findBTerm $port] getNet] sinks gates
  }
  foreach gate $gates {
    walk [output_net $gate] sinks gates
  }
  set arrivals {}
  foreach iterm $sinks {
    lappend arrivals [list [get_property [get_pins [$iterm getName]] arrival_max_rise] [$iterm getName]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set count [llength $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  puts [format "clock balance: %d sinks at the slow corner, earliest %.1f ps at %s, latest %.1f ps at %s, spread %.1f ps" \
    $count {*}$earliest {*}$latest [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  puts [format "clock balance: percentiles 1%% %.1f, 10%% %.1f, 50%% %.1f, 90%% %.1f, 99%% %.1f ps" \
    [lindex $arrivals [expr {$count / 100}] 0] [lindex $arrivals [expr {$count / 10}] 0] \
    [lindex $arrivals [expr {$count / 2}] 0] [lindex $arrivals [expr {$count * 9 / 10}] 0] \
    [lindex $arrivals [expr {$count * 99 / 100}] 0]]
}

# clock buffers' output nets below a net
proc clock_balance::children {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[clock_buffer $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend found $below
      }
    }
  }
  return $found
}

# earliest and latest sink arrival below a net, at the slow corner
proc clock_balance::arrival_range {net} {
  set sinks {}
  set gates {}
  walk $net sinks gates
  set early 1e9
  set late -1e9
  foreach iterm $sinks {
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      continue
    }
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

# delay early subtrees within a branch by a copy of their root driver, as high in the tree as
# the latest sink below allows, because the builder balances a branch only as a whole and left one
# subtree of the free-running registers 40 ps ahead of the rest in runs P9 to P11
proc clock_balance::delay_early {net latest threshold} {
  lassign [arrival_range $net] early late
  if {$early >= $threshold} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  set stage 0.0
  if {$driver ne "" && [clock_buffer $driver]} {
    set input [get_property [get_pins [[$driver findITerm A] getName]] arrival_max_rise]
    set output [get_property [get_pins [[$driver findITerm Y] getName]] arrival_max_rise]
    set stage [expr {$output - $input}]
  }
  if {$stage > 5.0 && $late + $stage <= $latest - 5.0} {
    grow $net 1 [[$driver getMaster] getName]
    puts [format "clock balance: %s from %.1f to %.1f ps, one %s of %.1f ps ahead" \
      [$net getName] $early $late [[$driver getMaster] getName] $stage]
    return 1
  }
  set added 0
  foreach child [children $net] {
    incr added [delay_early $child $latest $threshold]
  }
  return $added
}

proc clock_balance::subtrees {target} {
  set block [ord::get_db_block]
  set roots [branch_roots [[$block findBTerm clk] getNet]]
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set latest -1e9
    foreach net $roots {
      set latest [expr {max($latest, [lindex [arrival_range $net] 1])}]
    }
    set added 0
    foreach net $roots {
      incr added [delay_early $net $latest [expr {$latest - $target}]]
    }
    puts "clock balance round $round: $added buffers ahead of early subtrees"
    incr total $added
    if {$added == 0} {
      break
    }
    detailed_placement
  }
  return $total
}
