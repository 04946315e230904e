# ==============================================================================
# post_global_place.tcl : scan chains, then port cells released
# ==============================================================================

source $::env(COMMON_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port cells
# ------------------------------------------------------------------------------

# The port buffers were held in place through global placement. They are
# free again for legalization and sizing, while their port nets are held, so
# that no repair puts a cell between a pin and its buffer.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  $net setDoNotTouch 1
  incr held
}
utl::info FLW 972 "$held port nets held"
