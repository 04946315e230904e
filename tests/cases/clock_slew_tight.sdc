# ==============================================================================
# clock_slew_tight.sdc : partition constraints with a 5 ps clock slew limit
# ==============================================================================

source flow/partition/dm_partition.sdc

# No clock tree in the kit meets this, so the clock slew check must fail.
set_max_transition 5 -clock_path [all_clocks]
