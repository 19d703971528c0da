# Timing repair after the clock tree

# the macros join the register tree, each on a buffer of its own where the level names one
source [file join [file dirname [info script]] hang_macro_clocks.tcl]
jfp_hang_macro_clocks
if {[info exists ::env(JFP_MACRO_CLOCK_BUFFER)]} { jfp_macro_buffers $::env(JFP_MACRO_CLOCK_BUFFER) }

# split the long leaves where the level sets a reach
if {[info exists ::env(JFP_LEAF_REACH_LIMIT)]} { source [file join [file dirname [info script]] split_leaves.tcl] }

# Port budgets follow the built tree, so the constraints are read again with the tree marked as built. JFP_SDC
# names them because ORFS unsets SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(JFP_SDC)
estimate_parasitics -placement

# balance the level's own tree where the level asks for it
if {[info exists ::env(JFP_CLOCK_BALANCE_TCL)]} { source $::env(JFP_CLOCK_BALANCE_TCL) }
report_clock_latency -include_internal_latency
report_clock_skew

# repair setup first, with the delay cells still barred
repair_timing_helper -setup

# free the HB delay cells for hold repair alone
unset_dont_use $::env(JFP_HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(JFP_HOLD_CELLS)

# legalize the repairs
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
