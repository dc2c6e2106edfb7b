source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_REPAIRED)] 5_route.sdc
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
# the router's first incremental pass works in windows of seven GCells and stops with DRT-1231
# where a kept wire ends on a window edge over a pin whose access points all lie in the next
# window, as on the 1 um M2 scan enable bar of SDFHx1, so such nets are routed again from their
# guides
set grid [$block getGCellGrid]
set edges [dict create]
foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
  set index 0
  foreach line $lines {
    if {$index % 7 == 0} {
      dict set edges $axis $line 1
    }
    incr index
  }
}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set edge_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set hit 0
  $path_iterator begin [$net getWire]
  while {!$hit && [$path_iterator getNextPath $path]} {
    while {!$hit && [$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set ends {}
      if {[$shape getDX] > [$shape getDY]} {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach x [list [$shape xMin] [$shape xMax]] {
          if {[dict exists $edges x $x]} {
            lappend ends $x $y
          }
        }
      } else {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        foreach y [list [$shape yMin] [$shape yMax]] {
          if {[dict exists $edges y $y]} {
            lappend ends $x $y
          }
        }
      }
      foreach {x y} $ends {
        foreach iterm [$net getITerms] {
          set box [$iterm getBBox]
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
          }
          foreach mpin [[$iterm getMTerm] getMPins] {
            foreach pin_box [$mpin getGeometry] {
              if {[$pin_box getTechLayer] eq $layer} {
                set hit 1
              }
            }
          }
          if {$hit} {
            puts "eco: [$net getName] unwired, its wire ends on a window edge over\
              [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            break
          }
        }
      }
    }
  }
  if {$hit} {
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
