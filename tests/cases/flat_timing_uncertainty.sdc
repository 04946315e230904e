# ==============================================================================
# flat_timing_uncertainty.sdc : top constraints with 100 ns setup uncertainty
# ==============================================================================

source flow/top/chubut_dm.sdc

# No path meets this, so flat timing must fail with a setup WNS below -90 ns.
set_clock_uncertainty -setup 100000 [all_clocks]
