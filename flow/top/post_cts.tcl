# ==============================================================================
# post_cts.tcl : constraints against the built tree, balance, then repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf nets of up to 150 um came out of the tree builder, so clock wires get
# repeaters at most 50 um apart before the partitions are balanced to them.
repair_clock_nets -max_wire_length 50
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
