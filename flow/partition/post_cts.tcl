# ==============================================================================
# post_cts.tcl : bank clock gates on the tree, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Bank clock gates
# ------------------------------------------------------------------------------

# Each gate gets a BUFx6f of its own beside it, fed from the tree two levels
# above the leaf buffer nearest to it. The bank clock then reaches the SRAM
# before the clock of the flops that launch into it, so that most of the
# 50 ps SRAM hold time is met by clock arrival instead of delay buffers on
# every address and data pin.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 951 "no leaf buffers of the clock tree"
}

set feed_levels  2
set feed_master  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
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
  for {set level 0} {$level < $feed_levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $feed_master ${name}_clkbuf]
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block ${name}_clk]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $gate_net
  [$gate findITerm CLK] connect $gate_net
  utl::info FLW 952 [format "%s on %s, %.1f um from %s" $name [$feed getName] \
                       [ord::dbu_to_microns $distance] [$nearest getName]]
}

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The tree builder leaves nets of up to 127 um, and a gate's feed can reach
# far, so long clock nets get repeaters for the 60 ps clock slew.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50
global_connect
detailed_placement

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
