# ==============================================================================
# write_views.tcl : top hand-off views of one corner
# ==============================================================================

# One session holds one corner, as for the partition, and each corner reads
# the partition's view of the same corner. The platform's typical list holds
# no partition view, so that one is read here.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_DIR)/../common/liberty_views.tcl

set corner $::env(CORNERS)
set name   $::env(DESIGN_NAME)
set views  $::env(VIEW_DIR)
file mkdir $views

if {$corner eq "typical"} {
  read_liberty -corner typical $::env(PART_VIEWS)/dm_partition_typical.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
if {![llength [get_lib_cells -quiet */dm_partition]]} {
  utl::error FLW 975 "no $corner view of dm_partition is loaded"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction rule set, so every corner reads the SPEF that the
# final report extracted.
read_spef $::env(RESULTS_DIR)/6_final.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The top SDC sets its input drivers and output loads whatever the caller,
# so set_driving_cell and set_load are skipped while it is read, and so are
# the port delays (flow/common/liberty_views.tcl). The flow's setting that
# frees scan_en and test_mode is dropped, so the SDC holds both at 0.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_PATHS_TIMED)
views::read_sdc $::env(TOP_DIR)/chubut_dm.sdc {set_driving_cell set_load set_input_delay set_output_delay}

# scan_en is left free, as in the partition's views, because the gate that
# holds scan_out low outside shift would leave scan_out with no arc. The
# partitions' scan_out pins, which the SDC holds low with it, are freed too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_part_*/scan_out[*]]

# A view's arcs count from its clock pin, so the AXI ports' arcs are given on
# clk: axi_clk is removed and its registers are timed from clk through the
# gate. The chip gives those arcs the AXI clock's two-cycle relation by
# multicycle paths (integration notes, Section 6).
delete_generated_clock [get_clocks axi_clk]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The resets enter two-flop synchronizers asynchronously. The SDC bounds
# them by a maximum delay without clock latency, which a check counted from
# the clock pin cannot give, so they have no arc.
set reset_reason "asynchronous reset into a two-flop synchronizer, bounded by the SDC's\
  set_max_delay -ignore_clock_latency, which no check from clk can express"
set_clock_latency -source 0 [all_clocks]
views::write ${name}_$corner $views/${name}_$corner.lib \
  [dict create core_rst_n $reset_reason axi_rst_n $reset_reason] \
  [list read_spef $::env(RESULTS_DIR)/6_final.spef]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
  file copy -force $::env(TOP_DIR)/chubut_dm.sdc $views/$name.sdc
  file copy -force $::env(TOP_DIR)/chubut_dm_shift.sdc $views/${name}_shift.sdc
}
