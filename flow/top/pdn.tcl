# ==============================================================================
# pdn.tcl : top-level power grid, M1 to M9
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Spine and channels
# ------------------------------------------------------------------------------

# M5 and M6 serve the top-level cells and stop at the partitions, whose own
# M5 and M6 lie below. M7 to M9 run over everything, and the supply pins are
# the M9 straps that the bumps land on. The M9 pitch of 10 um puts a strap of
# each rail under the centre of every bump of that rail, with the bumps of a
# rail 50 um apart and those of the other rail 25 um off in x and y.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the V6 and V8 cuts closer than the deck allows, so both get an
# explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The M6 straps of each partition are its supply pins, joined here to the
# top M7 straps that cross it.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells dm_partition \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
