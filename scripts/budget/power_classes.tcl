foreach library $::env(BUDGET_LIBERTY) {
  read_liberty $library
}
read_db $::env(BUDGET_ODB)
read_sdc $::env(BUDGET_SDC)

# parasitics of the power run when kept, else extracted as that run does
if {[file exists $::env(BUDGET_SPEF)]} {
  read_spef $::env(BUDGET_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(BUDGET_PLATFORM)/rcx_patterns.rules
  write_spef $::env(BUDGET_OUT)/tile_binner.spef
  read_spef $::env(BUDGET_OUT)/tile_binner.spef
}
read_saif -scope tile_binner $::env(BUDGET_SAIF)
report_activity_annotation
report_power -digits 6

# class of each instance from the routed cell classes
set classes [dict create]
set source [open $::env(BUDGET_CLASSES)]
while {[gets $source line] >= 0} {
  lassign [split $line "\t"] name group master
  set name [string map {\\ {}} $name]
  if {[string match ICG* $master]} {
    set group "clock gates"
  } elseif {$group eq "clock tree" && [string match clkload* $name]} {
    set group "clock dummy loads"
  } elseif {$group eq "clock tree" && [regexp {^(clock_balance|delaybuf)_} $name]} {
    set group "clock balance buffers"
  } elseif {$group eq "clock tree" && [string match clock_macro_* $name]} {
    set group "clock macro leaf buffers"
  } elseif {$group eq "clock tree"} {
    set group "clock tree buffers"
  }
  dict set classes $name $group
}
close $source

# internal, switching, leakage and total power by class
set scene [sta::cmd_scene]
set kinds {internal switching leakage total}
set groups {}
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set group unclassified
  if {[dict exists $classes $name]} {
    set group [dict get $classes $name]
  }
  if {[lsearch -exact $groups $group] < 0} {
    lappend groups $group
    set cells($group) 0
    foreach kind $kinds {
      set power($group,$kind) 0.0
    }
  }
  incr cells($group)
  foreach kind $kinds value [sta::instance_power $inst $scene] {
    set power($group,$kind) [expr {$power($group,$kind) + $value}]
  }
}

puts [format "%-28s %7s %10s %10s %10s %10s" class cells {*}$kinds]
set sum 0.0
foreach group $groups {
  set values {}
  foreach kind $kinds {
    lappend values [expr {1e3 * $power($group,$kind)}]
  }
  puts [format "%-28s %7d %10.4f %10.4f %10.4f %10.4f" $group $cells($group) {*}$values]
  set sum [expr {$sum + $power($group,total)}]
}
puts [format "total power %.4f mW" [expr {1e3 * $sum}]]
