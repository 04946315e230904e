# ==============================================================================
# pre_cts.tcl : bank clock gates off the tree, clock wire estimate
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Bank clock gates
# ------------------------------------------------------------------------------

# The tree builder takes a clock gate that drives a bank for a macro sink and
# balances it on a tree of its own, which spread the flops from 171 to 400 ps.
# The gates are therefore taken off the clock net here and hung on the built
# register tree afterwards. Each is sized up first, because an ICGx1 takes
# 150 ps to drive the 25 fF of a bank clock pin and an ICGx4 65 ps.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set ::bank_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lappend ::bank_gates [list [$inst getName] [[$clock_pin getNet] getName]]
  $inst swapMaster $gate_master
  $clock_pin disconnect
}
utl::info FLW 950 "[llength $::bank_gates] bank clock gates taken off the clock net"

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------

# The obstruction-aware mode pushed the upper levels into two channels and
# left nets of 70 to 127 um behind them, so it is off. Leaf clusters get
# BUFx12 for the 60 ps clock slew. The builder's dummy loads (83 cells,
# 8.2 um2 in release 1.1) only pad leaf capacitance; they are left out to keep
# the area for the port buffers inside the utilization limit. The stage reads
# CTS_ARGS after this hook.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
                       -sink_clustering_buffer BUFx12_ASAP7_75t_L -dont_use_dummy_load]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 mohm/um. The tree is routed on the
# upper layers, so it is built and repaired with M5 figures.
set_wire_rc -clock -layer M5
