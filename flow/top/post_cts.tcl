# ==============================================================================
# post_cts.tcl : constraints against the built tree, balance, then repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(TOP_DIR)/clock_balance.tcl

repair_timing_helper
detailed_placement
check_placement -verbose

global_connect
