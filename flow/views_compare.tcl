set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set platform $::env(VIEW_PLATFORM)
set step $::env(VIEW_STEP)
set lower [string tolower $corner]
set work $views/compare
file mkdir $work

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  foreach {group release} $releases {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The model sits in the read-back's wrapper. The netlist is timed as the top, because the wrapper
# only joins equal names, and under link_design -hier, which OpenROAD marks as in development, the
# scan outputs came out 131 ps away from the flat netlist.
if {$step eq "model"} {
  read_lef $views/tile_binner.lef
  read_liberty $views/tile_binner_$lower.lib
  read_verilog $views/read/tile_binner_wrapper.v
  link_design tile_binner_wrapper
} else {
  read_verilog $views/tile_binner.v
  link_design tile_binner
  read_spef $views/tile_binner_$lower.spef
}

# Both sessions read the same constraints, with clock edges at the block's pins and the clocks
# propagated, as the integrating level sees the block once its tree is built.
set ::env(BLOCK_VIEW) 1
read_sdc $views/tile_binner_func.sdc
set_propagated_clock [all_clocks]

proc worst {ends} {
  set slack ""
  set arrival ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set arrival [get_property [lindex [get_property $end points] end] arrival]
    }
  }
  return [list $slack $arrival]
}

set results {}
foreach interface {desc l2 csr scan} {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
  foreach {side ports} [list inputs $inputs outputs $outputs] {
    if {![llength $ports]} continue
    foreach {check delay} {setup max hold min} {
      if {$side eq "inputs"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
      }
      lassign [worst $ends] slack arrival
      if {$slack ne ""} {
        dict set results "$interface $side $check" [list $slack $arrival]
      }
    }
  }
}
set stream [open $work/${step}_$corner.txt w]
puts $stream $results
close $stream
puts "views compare: $corner $step done"
if {$step eq "model"} {
  exit 0
}

# The model passes where every group's worst slack is within 3 ps of the netlist's. Inputs compare
# slack only, because their arrival ends inside the block in one view and at the pin in the other.
set tolerance 3.0
set stream [open $work/model_$corner.txt]
set model [read $stream]
close $stream
set failures 0
foreach interface {desc l2 csr scan} {
  foreach side {inputs outputs} {
    foreach check {setup hold} {
      set key "$interface $side $check"
      if {![dict exists $model $key] || ![dict exists $results $key]} {
        puts "views compare FAIL: $corner $key has no path in the [expr {[dict exists $model $key] ? "netlist" : "model"}]"
        incr failures
        continue
      }
      lassign [dict get $model $key] model_slack model_arrival
      lassign [dict get $results $key] netlist_slack netlist_arrival
      set difference [expr {$model_slack - $netlist_slack}]
      set line [format "views compare: %s %-4s %-7s %-5s slack model %8.1f netlist %8.1f difference %6.1f ps" \
        $corner $interface $side $check $model_slack $netlist_slack $difference]
      if {$side eq "outputs"} {
        append line [format ", clock to output %s model %6.1f netlist %6.1f ps" \
          [expr {$check eq "setup" ? "max" : "min"}] $model_arrival $netlist_arrival]
      }
      puts $line
      if {abs($difference) > $tolerance} {
        puts "views compare FAIL: $corner $key slack differs by [format %.1f $difference] ps, more than $tolerance ps"
        incr failures
      }
    }
  }
}
puts "views compare: $corner $failures failures"
exit [expr {$failures ? 1 : 0}]
