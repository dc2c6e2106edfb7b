set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set platform $::env(VIEW_PLATFORM)
set step $::env(VIEW_STEP)
set lower [string tolower $corner]
set work $views/read
file mkdir $work
set failures 0

proc fail {text} {
  puts "views read FAIL: $text"
  incr ::failures
}

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $views/tile_binner.lef

set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  foreach {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $flavour $corner Liberty file, found [llength $found]"
      continue
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $views/tile_binner_$lower.lib

set master [[ord::get_db] findMaster tile_binner]
if {$master eq "NULL"} {
  fail "tile_binner.lef holds no macro tile_binner"
  exit 1
}
set model [get_lib_cells -quiet tile_binner_$lower/tile_binner]
if {[llength $model] != 1} {
  fail "tile_binner_$lower.lib holds no cell tile_binner"
  exit 1
}

# pins of the abstract
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set signal_pins [$mterm getName] [$mterm getIoType]
  }
}
set names [lmap pin [get_lib_pins -quiet tile_binner_$lower/tile_binner/*] {get_property $pin name}]
set model_pins {}
foreach name $names {
  if {![string match {*\[*} $name] && [lsearch -exact $names "$name\[0\]"] >= 0} continue
  lappend model_pins $name
}
foreach name $model_pins {
  if {$name in $supply_pins} continue
  if {![dict exists $signal_pins $name]} {
    fail "pin $name of the $corner Liberty model is not in the LEF"
  }
}
foreach name [dict keys $signal_pins] {
  if {$name ni $model_pins} {
    fail "LEF pin $name is not in the $corner Liberty model"
  }
}
puts "views read: $corner model [expr {[llength $model_pins] - [llength $supply_pins]}] signal pins, LEF [dict size $signal_pins] signal and [llength $supply_pins] supply pins"

if {$step eq "model"} {

  # abstract outline and pins, once
  if {$corner eq "SS"} {
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts [format "views read: LEF macro %.3f x %.3f um" $width $height]
    if {abs($width - 213.354) > 0.0005 || abs($height - 133.920) > 0.0005} {
      fail "LEF macro is $width x $height um, the die is 213.354 x 133.920 um"
    }

    set edges {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set box [$mterm getBBox]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$x0 <= 0.0005} {
        set edge west
        set along [expr {($y0 + $y1) / 2}]
      } elseif {$x1 >= $width - 0.0005} {
        set edge east
        set along [expr {($y0 + $y1) / 2}]
      } elseif {$y0 <= 0.0005} {
        set edge south
        set along [expr {($x0 + $x1) / 2}]
      } elseif {$y1 >= $height - 0.0005} {
        set edge north
        set along [expr {($x0 + $x1) / 2}]
      } else {
        fail "pin [$mterm getName] does not touch an edge"
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend layers [[$geometry getTechLayer] getName]
        }
      }
      set key "$edge [lindex [lsort -unique $layers] 0]"
      if {[llength [lsort -unique $layers]] != 1} {
        fail "pin [$mterm getName] has shapes on [lsort -unique $layers]"
      }
      dict lappend edges $key $along
    }
    foreach key [lsort [dict keys $edges]] {
      set spots [lsort -real [dict get $edges $key]]
      puts [format "views read: LEF pins %-9s %4d from %8.3f to %8.3f um" $key [llength $spots] [lindex $spots 0] [lindex $spots end]]
    }

    foreach supply {VDD VSS} {
      set mterm [$master findMTerm $supply]
      if {$mterm eq "NULL"} {
        fail "LEF has no supply pin $supply"
        continue
      }
      set straps {}
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [[$geometry getTechLayer] getName]
          if {$layer ne "M7"} {
            fail "supply pin $supply has a shape on $layer"
          }
          lappend straps [ord::dbu_to_microns [expr {([$geometry xMin] + [$geometry xMax]) / 2}]]
        }
      }
      set straps [lsort -real $straps]
      if {[llength $straps] < 2} {
        fail "supply pin $supply has [llength $straps] M7 straps"
        continue
      }
      set pitch [expr {[lindex $straps 1] - [lindex $straps 0]}]
      puts [format "views read: LEF %s %d M7 straps, pitch %.3f um, first at x = %.3f um" $supply [llength $straps] $pitch [lindex $straps 0]]
    }

    set blocked {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {[$layer getType] ni {ROUTING CUT}} continue
      dict incr blocked [$layer getName]
      if {[$layer getRoutingLevel] > 7} {
        fail "obstruction on [$layer getName], above M7"
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {![dict exists $blocked $layer]} {
        fail "LEF has no obstruction on $layer"
      }
    }
    puts "views read: LEF obstructions on [lsort [dict keys $blocked]]"
  }

  # wrapper with one instance of the block, from the LEF pins
  set buses {}
  foreach name [dict keys $signal_pins] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      set top [expr {[dict exists $buses $base] ? max([dict get $buses $base], $bit) : $bit}]
      dict set buses $base $top
    } else {
      dict set buses $name -1
    }
  }
  set wrapper $work/tile_binner_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module tile_binner_wrapper ([join [dict keys $buses] {, }]);"
  foreach base [dict keys $buses] {
    set top [dict get $buses $base]
    set first [expr {$top < 0 ? $base : "$base\[0\]"}]
    set direction [expr {[dict get $signal_pins $first] eq "OUTPUT" ? "output" : "input"}]
    if {$top < 0} {
      puts $stream "  $direction $base;"
    } else {
      puts $stream "  $direction \[$top:0\] $base;"
    }
  }
  set connections {}
  foreach base [dict keys $buses] {
    lappend connections "    .$base\($base\)"
  }
  puts $stream "  tile_binner u_block (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design tile_binner_wrapper

  # the constraints as the integrating level reads them, ideal clocks at the pins
  set ::env(BLOCK_VIEW) 1
  read_sdc $views/tile_binner_func.sdc
  puts "views read: $corner wrapper read tile_binner_func.sdc"

  # keep the SDC's derates, because the model's delays carry none (its setup and hold do)

  # With ideal clocks the model's clock tree path is taken off at the clock pin, so its setup, hold
  # and clock-to-output count from the clock at the block's registers, as the budgets do.
  set text [read [set stream [open $views/tile_binner_$lower.lib]]]
  close $stream
  foreach clock {clk ctl_clk} {
    set start [string first "pin(\"$clock\")" $text]
    set body [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
    if {$start < 0 ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $body -> delay]} {
      fail "$corner model gives no clock tree path for $clock"
      set delay 0
    }
    puts [format "views read: %s model clock tree path %s %.1f ps" $corner $clock $delay]
  }

  # The slack is taken at once, because the next search frees the path ends of this one.
  proc worst_slack {ends} {
    if {![llength $ends]} {
      return ""
    }
    return [get_property [lindex $ends 0] slack]
  }

  set interfaces {
    desc clk 1000 350
    l2 clk 1000 550
    csr ctl_clk 2000 800
    scan clk 1000 300
  }
  foreach {interface clock period budget} $interfaces {
    set setup -1e9
    set hold -1e9
    set latest -1e9
    set earliest 1e9
    set inputs 0
    set outputs 0
    set untimed {}
    foreach port [get_ports ${interface}_*] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        set late [worst_slack [find_timing_paths -from $port -path_delay max]]
        set early [worst_slack [find_timing_paths -from $port -path_delay min]]
        if {$late eq "" || $early eq ""} {
          lappend untimed $name
          continue
        }
        incr inputs
        set setup [expr {max($setup, $period - 30 - $budget - $late)}]
        set hold [expr {max($hold, -$early - 10)}]
      } else {
        set late [worst_slack [find_timing_paths -to $port -path_delay max]]
        set early [worst_slack [find_timing_paths -to $port -path_delay min]]
        if {$late eq "" || $early eq ""} {
          lappend untimed $name
          continue
        }
        incr outputs
        set latest [expr {max($latest, $period - 30 - $budget - $late)}]
        set earliest [expr {min($earliest, $early + 10)}]
      }
    }
    if {[llength $untimed]} {
      puts "views read: $corner ${interface}_* ports without a model arc: [lsort $untimed]"
    }
    if {$inputs} {
      set outside [expr {$period - 30 - $setup}]
      puts [format "views read: %s %-5s %3d inputs  setup %7.1f hold %7.1f ps, outside %6.1f ps of budget %d ps" \
        $corner ${interface}_* $inputs $setup $hold $outside $budget]
      if {$corner eq "SS" && $outside < $budget} {
        fail "${interface}_* inputs leave $outside ps outside at SS, the budget is $budget ps"
      }
    }
    if {$outputs} {
      set outside [expr {$period - 30 - $latest}]
      puts [format "views read: %s %-5s %3d outputs clock to output max %7.1f min %7.1f ps, outside %6.1f ps of budget %d ps" \
        $corner ${interface}_* $outputs $latest $earliest $outside $budget]
      if {$corner eq "SS" && $outside < $budget} {
        fail "${interface}_* outputs leave $outside ps outside at SS, the budget is $budget ps"
      }
    }
    if {!$inputs && !$outputs} {
      fail "$corner model times no ${interface}_* port"
    }
  }

  # shift mode last, since its case analysis stays set
  read_sdc $views/tile_binner_shift.sdc
  puts "views read: $corner wrapper read tile_binner_shift.sdc"

} else {

  # the netlist against the cell views
  read_verilog $views/tile_binner.v
  link_design tile_binner
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      incr macros
    }
  }
  puts "views read: $corner netlist $instances instances, $macros fakeregfile_128x64 macros"
  if {$macros != 10} {
    fail "netlist holds $macros macros, not 10"
  }

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
  }
  foreach name $ports {
    if {![dict exists $signal_pins $name]} {
      fail "netlist port $name is not a LEF pin"
    }
  }
  foreach name [dict keys $signal_pins] {
    if {$name ni $ports} {
      fail "LEF pin $name is not a netlist port"
    }
  }
  set scan_ports {scan_en scan_mode}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  foreach name $scan_ports {
    if {$name ni $ports} {
      fail "netlist has no port $name"
    }
  }
  puts "views read: $corner netlist [llength $ports] ports, [llength $scan_ports] scan ports present"

  # constraints against the linked netlist
  set ::env(BLOCK_VIEW) 1
  read_sdc $views/tile_binner_func.sdc
  puts "views read: $corner netlist read tile_binner_func.sdc"
  read_sdc $views/tile_binner_shift.sdc
  puts "views read: $corner netlist read tile_binner_shift.sdc"
}

puts "views read: $corner $step done, $failures failures"
exit [expr {$failures ? 1 : 0}]
