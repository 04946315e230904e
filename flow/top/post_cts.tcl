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

# Two long nets to output buffers came out of routing 4% over the 320 ps
# slew limit with the shared margin of 20%, so nets are buffered once more
# here with a wider one.
repair_design -slew_margin 35 -cap_margin 10

repair_timing_helper
detailed_placement
check_placement -verbose

global_connect
