# write the views one corner a session, because with several corners loaded the FF view would
# take the SS clock-to-output and hide hold misses at the top level
set corner $::env(VIEW_CORNER)
set lower [string tolower $corner]
set out $::env(VIEW_DIR)
set platform $::env(PROJECT_DIR)/build/platform/asap7_m7
file mkdir $out $out/base

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
# the releases that the flow reads, not the later SIMPLE release at FF
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  foreach {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      utl::error FLW 771 "expected one $group $flavour $corner Liberty file, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
# typical-only macro view, derated in the SDC
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(VIEW_ODB)

# keep driving cells out of the model's arcs, because the integrating level sets its own
set ::env(BLOCK_VIEW) 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
# Propagate the clocks here and not through ::clock_tree_built, because the port delays would then
# refer to a register's clock pin, and the measurements below must replace them.
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/tile_binner_$lower.spef
read_spef $out/tile_binner_$lower.spef

# The tool writes clock-to-output from the latest path alone, and leaves the derates out of setup
# and hold. Both are measured from the clock ports, with the SDC's derates and no uncertainty. The
# measurements come first, because after write_timing_model unset_timing_derate leaves every delay
# scaled by 0.95 (616 ps for 648 ps on a scan output at SS).
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# setup and hold with derates
set inputs [get_ports -filter "direction == input" {desc_* l2_* csr_* scan_*}]
set checks {}
foreach clock {clk ctl_clk} {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set pin [get_full_name $port]
    if {![llength [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]]} continue
    foreach rf {rise fall} {
      set late [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay max]
      if {[llength $late]} {
        dict set checks $pin $clock setup_rising $rf [expr {$period - [get_property [lindex $late 0] slack]}]
      }
      set early [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay min]
      if {[llength $early]} {
        dict set checks $pin $clock hold_rising $rf [expr {-[get_property [lindex $early 0] slack]}]
      }
    }
  }
}

# clock to output without derates, as the tool writes it
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  set pin [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $outputs $pin $clock $rf $side]} {
          set time [tcl::mathfunc::$side $time [dict get $outputs $pin $clock $rf $side]]
        }
        dict set outputs $pin $clock $rf $side $time
      }
      $paths finish
    }
  }
}

set base $out/base/tile_binner_$lower.lib
write_timing_model -library_name tile_binner_$lower $base
set stream [open $base]
set lines [split [read $stream] "\n"]
close $stream

# Rewrite the model. Setup and hold take the measured values. The tool's clock-to-output table
# misses the port wire's delay (117 ps on a scan output at SS), and OpenSTA adds the output pin's
# capacitance to the load, so each table is moved to the measured late arrival at the SDC's load
# plus that capacitance. An early copy is moved to the early arrival and marked with
# min_delay_flag, and with an sdf_cond of its own, because OpenSTA keeps only one of two timing
# groups that agree on pins, type and conditions. OpenSTA reads the two as parallel arcs, so the
# late one sets the max arrival and the early one the min arrival.
proc at_load {index values load} {
  set index [split [string map {" " ""} $index] ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc move_table {text pin clock side load} {
  set table ""
  set rows {}
  foreach row [split $text "\n"] {
    if {[regexp {^\s*cell_(rise|fall)\(} $row -> rf]} {
      set table $rf
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $row]} {
      set table ""
    }
    regexp {index_1\("([^"]*)"\)} $row -> index
    if {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $row -> head values tail]} {
      set target [dict get $::outputs $pin $clock $table $side]
      set offset [expr {$target - [at_load $index $values $load]}]
      set moved [lmap value [split $values ,] {format %.5f [expr {$value + $offset}]}]
      set row $head[join $moved ,]$tail
    }
    lappend rows $row
    if {$side eq "min" && [string match {*timing_type : rising_edge;} $row]} {
      lappend rows "        min_delay_flag : true;" "        sdf_cond : \"early\";"
    }
  }
  return [join $rows "\n"]
}

set merged {}
set replaced 0
set kept {}
set early_arcs 0
set group {}
foreach line $lines {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    lappend merged $line
    continue
  }
  if {[regexp {^      capacitance : (\S+);$} $line -> capacitance]} {
    set load [expr {$capacitance + [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap [get_ports $pin] max] +
                                                                 [sta::port_ext_wire_cap [get_ports $pin] max]}]]}]
    lappend merged $line
    continue
  }
  if {$line eq "  library_features(report_delay_calculation);"} {
    lappend merged $line "  define(min_delay_flag, timing, boolean);"
    continue
  }
  if {$line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  if {![llength $group]} {
    lappend merged $line
    continue
  }
  lappend group $line
  if {$line ne "      \}"} continue

  set text [join $group "\n"]
  set group {}
  if {![regexp {related_pin : "(\S+)";} $text -> clock] ||
      ![regexp {timing_type : (\S+);} $text -> type]} {
    lappend merged $text
    continue
  }

  if {$type in {setup_rising hold_rising} && ![dict exists $checks $pin $clock $type]} {
    lappend kept "$pin $type"
  }
  if {$type in {setup_rising hold_rising} && [dict exists $checks $pin $clock $type]} {
    set table ""
    set rewritten {}
    foreach row [split $text "\n"] {
      regexp {^\s*(rise|fall)_constraint\(} $row -> table
      if {[regexp {^\s*values\("} $row] && [dict exists $checks $pin $clock $type $table]} {
        set row [regsub {"[^"]*"} $row "\"[format %.5f [dict get $checks $pin $clock $type $table]]\""]
        incr replaced
      }
      lappend rewritten $row
    }
    lappend merged [join $rewritten "\n"]
    continue
  }

  if {$type ne "rising_edge"} {
    lappend merged $text
    continue
  }
  foreach rf {rise fall} {
    foreach side {min max} {
      if {![dict exists $outputs $pin $clock $rf $side]} {
        utl::error FLW 772 "$pin has no $side $rf arrival from $clock"
      }
    }
  }
  lappend merged [move_table $text $pin $clock max $load] [move_table $text $pin $clock min $load]
  incr early_arcs
}

set stream [open $out/tile_binner_$lower.lib w]
puts -nonewline $stream [join $merged "\n"]
close $stream
puts "views: $corner model $replaced setup and hold values with derates, $early_arcs early clock-to-output arcs"
puts "views: $corner model keeps the tool's [llength $kept] checks of [lsort $kept]"

# corner-free views from the SS session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/tile_binner.lef
}
