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

# unwire the nets whose pins have lost their access points and route again, because the router
# can stop on such a pin (DRT-1231) and one attempt can report several
set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
set attempts 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
  seek $log 0
  set unwired 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco: [$net getName] unwired after DRT-1231 on $pin"
    incr unwired
  }
  incr attempts
  if {$unwired == 0 || $attempts > 5} {
    error $message
  }
}
close $log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(ECO_OUT)
