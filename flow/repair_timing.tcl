# setup repair, then hold repair with the kit's hold cells
# the do-not-use pattern *xp* also covers HB1xp67 to HB4xp67, so they are allowed for the hold
# repair alone and kept out again before any other step can pick them
# the global-route stage calls the flow's helper without arguments, which would repair both at
# once, so the helper is replaced here and passes any other call through unchanged
if {[info commands repair_timing_both] eq ""} {
  rename repair_timing_helper repair_timing_both
}

proc repair_timing_helper {args} {
  if {[llength $args] > 0} {
    repair_timing_both {*}$args
    return
  }
  repair_timing_both -setup
  set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  repair_timing_both -hold
  set_dont_use $hold_cells
}
