source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_IN)] eco_start.sdc
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
if {$unrouted == 0} {
  puts "eco: no net to route, the database passes on as it is"
  orfs_write_db $::env(ECO_OUT)
  exit
}
puts "eco: $unrouted nets to route"

# unwire routed nets that meet a pin on a window edge
# the router works in windows of seven GCells, offset by 0, 2 and 5 GCells in its first three
# passes, and stops with DRT-1231 where a kept wire is cut by a window edge over a pin whose access
# points all lie in the next window, as on the 1 um M2 scan enable bar of SDFHx1
# run P24 stopped so in its third pass, on a 12 nm stub that an edge of the offset of 5 cut, which
# the edges of the first pass alone had missed, so a scan enable net is routed again from its
# guides where an edge of any offset ends its wire on the bar or cuts it within 100 nm of an end
set grid [$block getGCellGrid]
set edges [dict create x {} y {}]
foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
  set index 0
  foreach line $lines {
    if {[expr {$index % 7}] in {0 2 5}} {
      dict lappend edges $axis $line
    }
    incr index
  }
}
# an edge cuts a wire on a pin where it leaves less than 100 nm of the wire on one side
proc cut_near_end {lines low high pin_low pin_high} {
  foreach line $lines {
    if {$line >= max($low, $pin_low) && $line <= min($high, $pin_high)
        && min($line - $low, $high - $line) < 100} {
      return 1
    }
  }
  return 0
}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set edge_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set pin_shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SE" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        set layer [$pin_box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set x0 [$pin_box xMin]
        set x1 [$pin_box xMax]
        set y0 [$pin_box yMin]
        set y1 [$pin_box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend pin_shapes [list [$layer getName] [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
          [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] $iterm]
      }
    }
  }
  if {[llength $pin_shapes] == 0} {
    continue
  }
  set hit ""
  $path_iterator begin [$net getWire]
  while {$hit eq "" && [$path_iterator getNextPath $path]} {
    while {$hit eq "" && [$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      foreach pin_shape $pin_shapes {
        lassign $pin_shape pin_layer x0 y0 x1 y1 iterm
        if {$pin_layer ne $layer || [$shape xMax] < $x0 || [$shape xMin] > $x1
            || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
          continue
        }
        if {[cut_near_end [dict get $edges x] [$shape xMin] [$shape xMax] $x0 $x1]
            || [cut_near_end [dict get $edges y] [$shape yMin] [$shape yMax] $y0 $y1]} {
          set hit $iterm
          break
        }
      }
      # a wire that ends on an edge inside the pin's box, on a layer of the pin
      if {$hit ne ""} {
        break
      }
      foreach pin_shape $pin_shapes {
        lassign $pin_shape pin_layer x0 y0 x1 y1 iterm
        set box [$iterm getBBox]
        if {$pin_layer ne $layer} {
          continue
        }
        if {[$shape getDX] > [$shape getDY]} {
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set ends [list [$shape xMin] $y [$shape xMax] $y]
          set lines [dict get $edges x]
        } else {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set ends [list $x [$shape yMin] $x [$shape yMax]]
          set lines [dict get $edges y]
        }
        foreach {x y} $ends {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
              && ([lsearch -exact $lines $x] >= 0 || [lsearch -exact $lines $y] >= 0)} {
            set hit $iterm
          }
        }
        if {$hit ne ""} {
          break
        }
      }
    }
  }
  if {$hit ne ""} {
    puts "eco: [$net getName] unwired, a window edge crosses its wire on\
      [[$hit getInst] getName]/[[$hit getMTerm] getName]"
    lappend edge_nets $net
  }
}
foreach net $edge_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $edge_nets] nets unwired where they meet a pin on a window edge"

# unwire the nets of pins that an earlier attempt found without access points
# an attempt that stops with DRT-1231 leaves the database half routed, and a second route on top of
# it ended with 129 spacing violations on clock and supply shapes (run P23), so every attempt
# starts again from the repaired database with the nets of all pins found so far unwired
proc pin_net {block pin} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}
set known_pins {}
if {[file exists $::env(ECO_UNWIRE)]} {
  set stream [open $::env(ECO_UNWIRE)]
  set known_pins [split [string trim [read $stream]] "\n"]
  close $stream
}
foreach pin $known_pins {
  set net [pin_net $block $pin]
  if {$net eq "NULL"} {
    utl::error FLW 783 "eco: pin $pin of an earlier attempt not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: [$net getName] unwired, DRT-1231 on $pin in an earlier attempt"
  }
}

# route; on DRT-1231 record the new pins and stop, so that the next attempt starts afresh
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  set new_pins {}
  foreach {line pin} $found {
    if {[lsearch -exact $known_pins $pin] < 0 && [lsearch -exact $new_pins $pin] < 0
        && [pin_net $block $pin] ne "NULL"} {
      lappend new_pins $pin
    }
  }
  if {[llength $new_pins] == 0} {
    error $message
  }
  set stream [open $::env(ECO_UNWIRE) a]
  foreach pin $new_pins {
    puts $stream $pin
    puts "eco: DRT-1231 on $pin, its net is unwired in the next attempt"
  }
  close $stream
  utl::error FLW 784 "eco: [llength $new_pins] pins without access points, route again"
}

# a route that ends with violations stops the stage, because sign-off would fail on them
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "eco: detailed route ends with $violations violations"
if {$violations > 0} {
  utl::error FLW 785 "eco: detailed route ends with $violations violations, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(ECO_OUT)
