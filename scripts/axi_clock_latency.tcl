# ==============================================================================
# axi_clock_latency.tcl : the AXI clock through its gate in shift
# ==============================================================================

# In shift test_mode holds the AXI clock gate's test enable at 1, and
# OpenSTA passes no edge through a gate whose enable is held, so the AXI
# clock defined on the gate output would start there with no latency, about
# 200 ps early. The test enable of the gate alone is given 0 by case
# analysis: the gate's enable from axi_clk_en stays free, so the clock edge
# passes with the gate's own delay, as in func. Read by the flat timing
# check and both view comparisons, after the shift SDC and with the clocks
# propagated. Raises an error when the gate is missing.
#
# An earlier version gave axi_clk a source latency of the clock's arrival at
# the gate input plus the gate's delay, which read 33 ps short of the
# propagated arrival at SS.
proc axi_clock_latency {} {
  set enable [get_pins -quiet u_axi_clock_gate*/SE]
  if {[llength $enable] != 1} {
    error "no single AXI clock gate with a test enable"
  }
  set_case_analysis 0 $enable
  puts "AXI clock gate test enable [get_full_name $enable] set to 0 for timing"
}
