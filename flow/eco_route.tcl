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
