# ==============================================================================
# write_views.tcl : partition hand-off views of one corner
# ==============================================================================

# The view is written from the committed SDC without port drivers, because
# write_timing_model would fold the clock driver into every arc. One session
# holds one corner, since with several loaded every view gets the slow
# clock-to-output. flow/common/liberty_views.tcl writes the arcs.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PART_DIR)/../common/liberty_views.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set corner $::env(CORNERS)
set name   $::env(DESIGN_NAME)
set views  $::env(VIEW_DIR)
set spef   $views/$name.spef
set routed [string match 6_* $::env(VIEW_SOURCE)]
file mkdir $views

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction rule set, so the slow session extracts and the
# other corners read its SPEF.
if {!$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} elseif {$corner eq "slow"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  read_spef $spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::env(BLOCK_VIEWS) 1
set ::clock_tree_built $routed
views::read_sdc $::env(PART_DIR)/dm_partition.sdc {set_input_delay set_output_delay set_load}

# scan_en is left free in the views, so that the top times its chains
# through the partition. Held at 0, it leaves scan_out, which the chain's
# last gate ties low in operation, with no arc at all.
unset_case_analysis [get_ports scan_en]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
if {$routed} {
  set reload [list read_spef $spef]
} else {
  set reload {estimate_parasitics -placement}
}
views::write ${name}_$corner $views/${name}_$corner.lib {} $reload

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
  file copy -force $::env(PART_DIR)/dm_partition.sdc $views/${name}.sdc
  file copy -force $::env(PART_DIR)/dm_partition_shift.sdc $views/${name}_shift.sdc
}
