source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_DB)] 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(BINNER_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/eco_common.tcl

# write the parasitics only and never the database, because extraction rewrites every wire in
# memory and drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# one set of extraction rules for every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

corner_slacks $::env(ECO_LABEL)
electrical_misses $::env(ECO_LABEL)
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -violators
