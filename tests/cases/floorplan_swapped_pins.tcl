# ==============================================================================
# floorplan_swapped_pins.tcl : bad partition database, clk and idx_valid swapped
# ==============================================================================

# Both pins stay on M4 at the west edge, so only the pin order is wrong.
read_db $::env(GOOD_DB)

set block [ord::get_db_block]
foreach name {clk idx_valid} {
  set box [[$block findBTerm $name] getBBox]
  set y($name) [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
place_pin -pin_name clk -layer M4 -location [list 0 $y(idx_valid)] -pin_size {0.24 0.024} -force_to_die_boundary
place_pin -pin_name idx_valid -layer M4 -location [list 0 $y(clk)] -pin_size {0.24 0.024} -force_to_die_boundary

write_db $::env(BAD_DB)
