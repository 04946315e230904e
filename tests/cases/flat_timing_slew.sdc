# ==============================================================================
# flat_timing_slew.sdc : top constraints with a 20 ps transition limit
# ==============================================================================

source flow/top/chubut_dm.sdc

# Every net of the design misses this, so flat timing must fail on it.
set_max_transition 20 [current_design]
