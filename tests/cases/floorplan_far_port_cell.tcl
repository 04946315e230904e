# ==============================================================================
# floorplan_far_port_cell.tcl : bad partition database, one far port buffer
# ==============================================================================

read_db $::env(GOOD_DB)

# The buffer behind idx_data[18] goes 80 um into the core, where the placer
# of release 1.1 had put it.
set block  [ord::get_db_block]
set buffer [[lindex [[[$block findBTerm {idx_data[18]}] getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + [ord::microns_to_dbu 80.0]}] $y
puts "moved [$buffer getName] by 80 um"

write_db $::env(BAD_DB)
