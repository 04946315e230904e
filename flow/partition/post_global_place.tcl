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
# The chains join scan_en's net to the scan_out gates, so a net may have
# more cells than its buffer by now. Those nets are left free.
set held 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
    incr held
  }
}
global_connect
utl::info FLW 972 "$held port nets held"
