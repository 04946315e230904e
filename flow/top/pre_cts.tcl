# ==============================================================================
# pre_cts.tcl : partitions off the clock net, clock wire estimate
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------------------------

# The tree builder puts hardened blocks on a macro tree of its own, which
# clocked the partitions about 700 ps deep and needed 520 ps of delay ahead of
# the register tree to match. The clk pins are therefore taken off the net
# here and fed from the trunk after the tree is built (clock_balance.tcl).
set ::partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dm_partition"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 988 "[$inst getName]/clk is not connected"
  }
  lappend ::partition_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 989 "[llength $::partition_clocks] partition clock pins taken off the clock net"

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------

# In the obstruction-aware mode the upper levels gathered in the channels and
# drove leaf buffers across the macros, whose inputs then switched in up to
# 161 ps. It is off, and leaf clusters get BUFx12. The stage reads CTS_ARGS
# after this hook.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
                       -sink_clustering_buffer BUFx12_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at about 19, so the builder is given the M5 figures.
set_wire_rc -clock -layer M5
