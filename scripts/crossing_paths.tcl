set odb_file $::env(CROSSING_ODB)
set spef_file $::env(CROSSING_SPEF)
set corner $::env(CROSSING_CORNER)
set mode $::env(CROSSING_MODE)
if {$corner ni {SS TT FF}} {
  utl::error FLW 821 "CROSSING_CORNER is $corner, not SS, TT or FF"
}
if {$mode ni {func shift}} {
  utl::error FLW 822 "CROSSING_MODE is $mode, not func or shift"
}
set project [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $project build platform asap7_m7]
if {[info exists ::env(CROSSING_PLATFORM)]} {
  set platform $::env(CROSSING_PLATFORM)
}

# libraries of one corner in every flavour, and the macro's only view
set lib_dir [file join $platform lib NLDM]
foreach flavour {LVT RVT SLVT} {
  foreach name [list \
    AO_${flavour}_${corner}_nldm_211120.lib.gz \
    INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
    OA_${flavour}_${corner}_nldm_211120.lib.gz \
    SEQ_${flavour}_${corner}_nldm_220123.lib \
    SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty [file join $lib_dir asap7sc7p5t_$name]
  }
}
read_liberty [file join $lib_dir fakeregfile_128x64.lib]
read_db $odb_file
read_spef $spef_file
report_parasitic_annotation

# constraints of the mode on the built tree
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) 1
}
read_sdc [file join $project constraints $mode.sdc]

# Both modes carry the pin skew as uncertainty between the two clocks. The tolerance is the slack
# beyond the clocks' own uncertainty, so that term is set back to the clocks' own values here.
foreach {launch capture} {clk ctl_clk ctl_clk clk} {
  set_clock_uncertainty -setup 30 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 10 -from [get_clocks $launch] -to [get_clocks $capture]
}

# worst path to every endpoint of one crossing, as {slack endpoint startpoint start_is_port
# end_is_port} sorted by slack
proc crossing_ends {from to side} {
  set check [expr {$side eq "setup" ? "max" : "min"}]
  set found {}
  foreach end [find_timing_paths -from $from -to [get_clocks $to] -path_delay $check \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    lappend found [list [sta::time_sta_ui [$end slack]] [get_full_name $finish] [get_full_name $start] \
      [$start is_top_level_port] [$finish is_top_level_port]]
  }
  return [lsort -real -index 0 $found]
}

# register paths from the launching registers, so that a port path to the same endpoint hides none
# of them, and input port paths from the launching clock
proc measure {launch capture side} {
  set from_registers [crossing_ends [all_registers -clock $launch -clock_pins] $capture $side]
  set from_clock [crossing_ends [get_clocks $launch] $capture $side]
  set classes [dict create registers {} "input port" {} "output port" {}]
  foreach entry $from_registers {
    if {[lindex $entry 4]} {
      dict lappend classes "output port" $entry
    } else {
      dict lappend classes registers $entry
    }
  }
  foreach entry $from_clock {
    if {[lindex $entry 3]} {
      dict lappend classes "input port" $entry
    }
  }
  dict set classes all $from_clock
  return $classes
}

proc figure {entries} {
  if {[llength $entries] == 0} {
    return none
  }
  return [lindex $entries 0 0]
}

# figures by direction and check
set directions {{clk ctl_clk} {ctl_clk clk}}
set failures 0
set figures [dict create]
foreach direction $directions {
  lassign $direction launch capture
  set name $launch->$capture
  foreach side {setup hold} {
    set classes [measure $launch $capture $side]
    set registers [dict get $classes registers]
    dict set figures $name $side [figure $registers]
    dict set figures $name "$side all" [figure [dict get $classes all]]

    if {[llength $registers] == 0} {
      puts "crossing $corner $mode $name $side none"
      if {$mode eq "func"} {
        puts "FAIL crossing $corner $mode $name $side: no register path, where the functional mode has some"
        incr failures
      }
    } else {
      lassign [lindex $registers 0] slack endpoint startpoint
      puts [format "crossing %s %s %s %s %.1f ps endpoint %s startpoint %s" \
        $corner $mode $name $side $slack $endpoint $startpoint]
    }
    set rank 0
    foreach entry [lrange $registers 0 4] {
      lassign $entry slack endpoint startpoint
      puts [format "crossing %s %s %s %s path %d %.1f ps endpoint %s startpoint %s" \
        $corner $mode $name $side [incr rank] $slack $endpoint $startpoint]
    }

    foreach class {"input port" "output port"} {
      set entries [dict get $classes $class]
      if {[llength $entries] == 0} {
        puts "crossing $corner $mode $name $class $side none"
        continue
      }
      foreach entry [lrange $entries 0 4] {
        lassign $entry slack endpoint startpoint
        puts [format "crossing %s %s %s %s %s %.1f ps endpoint %s startpoint %s" \
          $corner $mode $name $class $side $slack $endpoint $startpoint]
      }
    }

    # endpoints of every class, each at its worst path
    set all [dict get $classes all]
    set under 0
    foreach entry $all {
      if {[lindex $entry 0] < 20.0} {
        incr under
      }
    }
    puts "crossing $corner $mode $name $side endpoints [llength $all] under 20 ps $under"
  }
}

# a ctl_clk pin that arrives late takes its delay off the hold of clk->ctl_clk and the setup of
# ctl_clk->clk, and one that arrives early off the other two
proc tolerance {first second} {
  set known {}
  foreach value [list $first $second] {
    if {$value ne "none"} {
      lappend known $value
    }
  }
  if {[llength $known] == 0} {
    return none
  }
  return [tcl::mathfunc::min {*}$known]
}

proc ps {value} {
  if {$value eq "none"} {
    return none
  }
  return [format "%.1f ps" $value]
}

# tolerances, registers alone and with ports
foreach {key label} {"" "" " all" " with ports"} {
  set hold_in [dict get $figures clk->ctl_clk "hold$key"]
  set setup_out [dict get $figures ctl_clk->clk "setup$key"]
  set setup_in [dict get $figures clk->ctl_clk "setup$key"]
  set hold_out [dict get $figures ctl_clk->clk "hold$key"]
  set late [tolerance $hold_in $setup_out]
  set early [tolerance $setup_in $hold_out]
  puts "crossing $corner $mode ctl_clk late tolerance$label [ps $late] = min(hold clk->ctl_clk [ps $hold_in], setup ctl_clk->clk [ps $setup_out])"
  puts "crossing $corner $mode ctl_clk early tolerance$label [ps $early] = min(setup clk->ctl_clk [ps $setup_in], hold ctl_clk->clk [ps $hold_out])"
  if {$mode eq "func" && ($late eq "none" || $early eq "none")} {
    puts "FAIL crossing $corner $mode: a tolerance$label has no figure"
    incr failures
  }
}

# move the ctl_clk pin by a source latency and check that each register figure moves by the
# amount and in the direction that the tolerances assume
if {[info exists ::env(CROSSING_LATENCY)] && $::env(CROSSING_LATENCY) ne ""} {
  set latency $::env(CROSSING_LATENCY)
  set_clock_latency -source $latency [get_clocks ctl_clk]
  set expected [dict create clk->ctl_clk [dict create setup $latency hold -$latency] \
    ctl_clk->clk [dict create setup -$latency hold $latency]]
  foreach direction $directions {
    lassign $direction launch capture
    set name $launch->$capture
    foreach side {setup hold} {
      set before [dict get $figures $name $side]
      set after [figure [dict get [measure $launch $capture $side] registers]]
      set change [dict get $expected $name $side]
      if {$before eq "none" || $after eq "none"} {
        puts "FAIL crossing $corner $mode latency $latency ps $name $side: before [ps $before], after [ps $after]"
        incr failures
        continue
      }
      set moved [expr {$after - $before}]
      puts [format "crossing %s %s latency %s ps %s %s before %.1f ps after %.1f ps moved %+.1f ps expected %+.1f ps" \
        $corner $mode $latency $name $side $before $after $moved $change]
      if {abs($moved - $change) > 0.05} {
        puts [format "FAIL crossing %s %s latency %s ps %s %s moved %+.2f ps, not %+.1f ps" \
          $corner $mode $latency $name $side $moved $change]
        incr failures
      }
    }
  }
}

set verdict [expr {$failures ? "FAIL" : "pass"}]
puts "crossing $corner $mode session $verdict, parasitics from $spef_file"
if {$failures} {
  exit 1
}
