# ==============================================================================
# floorplan_moved_pin.tcl : bad partition database, one pin off its edge
# ==============================================================================

read_db $::env(GOOD_DB)

set die [[ord::get_db_block] getDieArea]
set x   [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set y   [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name idx_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary

write_db $::env(BAD_DB)
