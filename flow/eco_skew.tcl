# clock skew by threshold swap of leaf drivers, at the slow corner
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
set skew_target [expr {[info exists ::env(ECO_SKEW_TARGET)] ? $::env(ECO_SKEW_TARGET) : 74}]
set skew_step [expr {[info exists ::env(ECO_SKEW_STEP)] ? $::env(ECO_SKEW_STEP) : 10}]
set skew_swapped [clock_leaves::balance "eco skew" $skew_target $skew_step]
