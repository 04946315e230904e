# ==============================================================================
# write_views.tcl : partition abstract and timing view of one corner
# ==============================================================================

# The view is written from the committed SDC without port drivers, because
# write_timing_model would fold the clock driver into every arc. One session
# holds one corner, since with several loaded every view gets the slow
# clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set ::env(BLOCK_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib

if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
