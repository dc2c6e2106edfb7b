namespace eval clock_leaves {}

# clk sink pins, flip-flops and macros
proc clock_leaves::sinks {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend found $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          lappend found $pin
        }
      }
    }
  }
  return $found
}

# earliest and latest clk arrival below each leaf driver
proc clock_leaves::arrivals {sinks} {
  set leaves [dict create]
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $leaves $leaf]} {
      lassign [dict get $leaves $leaf] early late
      dict set leaves $leaf [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    } else {
      dict set leaves $leaf [list $arrival $arrival]
    }
  }
  return $leaves
}

# threshold swap of leaf drivers
# the L, R and SL flavours share one layout apart from the implant, so a routed clock net keeps
# its wires; an early leaf goes one step slower and a late one one step faster, as long as it
# does not become the new extreme
proc clock_leaves::balance {label target step {refresh ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sinks [sinks]
  set swapped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    if {$refresh ne ""} {
      eval $refresh
    }
    set leaves [arrivals $sinks]
    set earliest 1e9
    set latest -1e9
    dict for {leaf range} $leaves {
      set earliest [expr {min($earliest, [lindex $range 0])}]
      set latest [expr {max($latest, [lindex $range 1])}]
    }
    puts [format "%s: pass %d, clk sinks from %.1f to %.1f ps, skew %.1f ps, target %.1f ps" \
      $label $pass $earliest $latest [expr {$latest - $earliest}] $target]
    if {$latest - $earliest <= $target} {
      break
    }

    set slower 0
    set faster 0
    dict for {leaf range} $leaves {
      lassign $range early late
      set inst [$block findInst $leaf]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $leaf]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
        continue
      }
      set twin NULL
      if {$early < $latest - $target && $late + $step < $latest} {
        set twin [$db findMaster ${stem}[dict get {SL L L R R {}} $flavour]]
        set direction slower
      } elseif {$late > $earliest + $target && $early - $step > $earliest} {
        set twin [$db findMaster ${stem}[dict get {R L L SL SL {}} $flavour]]
        set direction faster
      }
      if {$twin ne "NULL" && $twin ne ""} {
        $inst swapMaster $twin
        incr $direction
      }
    }
    puts "$label: pass $pass, $slower leaf drivers slower, $faster faster"
    incr swapped [expr {$slower + $faster}]
    if {$slower + $faster == 0} {
      break
    }
  }
  puts "$label: $swapped leaf drivers swapped"
  return $swapped
}
