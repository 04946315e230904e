# ==============================================================================
# floorplan_top_moved_partition.tcl : bad top database, one partition astray
# ==============================================================================

read_db $::env(GOOD_DB)

# u_part_e4 drops 5 um, which opens its channel to 14 um, and u_part_w1
# loses its mirror.
set block [ord::get_db_block]
set lower [$block findInst u_part_e4]
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y - [ord::microns_to_dbu 5.0]}]

set upper [$block findInst u_part_w1]
$upper setPlacementStatus PLACED
$upper setOrient R0

write_db $::env(BAD_DB)
