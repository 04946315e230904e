# ==============================================================================
# post_cts.tcl : bank clock gates on the tree, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Bank clock gates
# ------------------------------------------------------------------------------

# Each gate is fed from the net above the leaf buffer nearest to it, so that
# the bank clock arrives about one leaf buffer delay after the gate input,
# close to the flops' own arrival.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 951 "no leaf buffers of the clock tree"
}

foreach entry $::bank_gates {
  lassign $entry name root_net
  set gate [$block findInst $name]
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set here [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  utl::info FLW 952 [format "%s on %s, %.1f um from %s" $name [$feed getName] \
                       [ord::dbu_to_microns $distance] [$nearest getName]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
