source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_DB)] eco_start.sdc
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# write the parasitics only, because extraction rewrites every wire in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "eco %s: corner %s setup %.1f ps, hold %.1f ps" $::env(ECO_LABEL) $corner $setup $hold]
}
puts "eco $::env(ECO_LABEL): [sta::max_slew_violation_count] pins over their slew limit,\
  [sta::max_capacitance_violation_count] over their load limit"

# the new registers' paths and the paths between the two clocks
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 3 -format end
  report_checks -corner $corner -path_delay min -group_path_count 3 -format end
  report_checks -corner $corner -path_delay max -through [get_pins -quiet {u_core.stall_*/QN}] -format end
  report_checks -corner $corner -path_delay min -through [get_pins -quiet {u_core.stall_*/QN}] -format end
  foreach {from to} {clk ctl_clk ctl_clk clk} {
    report_checks -corner $corner -path_delay max -from [get_clocks $from] -to [get_clocks $to] -format end
    report_checks -corner $corner -path_delay min -from [get_clocks $from] -to [get_clocks $to] -format end
  }
}
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -fields {slew cap fanout}
