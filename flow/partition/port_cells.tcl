# ==============================================================================
# port_cells.tcl : port buffers placed beside their pins
# ==============================================================================

# A Liberty pin lumps the wire behind it, so the first cell of every port
# must stand beside its pin (Floorplan and Clocking, Section 2.5). The ports
# are buffered here instead of in the stock step, and each buffer is placed
# on a free site of the row in line with its pin and held through global
# placement. The clock pin gets its buffer once the tree is built
# (post_cts.tcl), and the scan ports theirs with the chains.
set block [ord::get_db_block]

# Outputs drive the 30 fF budget of the SDC, which a BUFx2 switches in
# 160 ps at SS and a BUFx4 in about 90 ps.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
set ::env(DONT_BUFFER_PORTS) 1

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Free sites along the west edge
# ------------------------------------------------------------------------------

# Each row keeps a list of taken intervals, from the cells that global
# placement may not move (end caps, taps, macros).
set core_left [[$block getCoreArea] xMin]
set reach     [ord::microns_to_dbu 20.0]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $core_left + $reach} continue
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

set ::port_sites_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] > $core_left + $reach} continue
  foreach row $rows {
    lassign $row low high
    if {[$box yMin] < $high && [$box yMax] > $low} {
      dict lappend ::port_sites_taken $low [list [$box xMin] [$box xMax]]
    }
  }
}

# First free x in a row for a cell of the given width, on the site grid.
proc first_free {row width} {
  lassign $row low high left right site
  set intervals [lsort -integer -index 0 [expr {[dict exists $::port_sites_taken $low] ? [dict get $::port_sites_taken $low] : {}}]]
  set x $left
  foreach interval $intervals {
    lassign $interval from to
    if {$x + $width <= $from} break
    if {$to > $x} {
      set x [expr {$left + (($to - $left + $site - 1) / $site) * $site}]
    }
  }
  if {$x + $width > $right} { return "" }
  return $x
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set placed 0
set worst  0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue

  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]

  set best ""
  foreach row $rows {
    lassign $row low high
    set x [first_free $row $width]
    if {$x eq ""} continue
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs(($low + $high) / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $x]
    }
  }
  if {$best eq ""} {
    utl::error FLW 970 "no free site for the buffer of [$bterm getName]"
  }
  lassign $best distance row x
  lassign $row low high left right site orient
  $inst setOrient $orient
  $inst setLocation $x $low
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict lappend ::port_sites_taken $low [list $x [expr {$x + $width}]]
  incr placed
  set worst [expr {max($worst, [um $distance])}]
}
utl::info FLW 971 [format "%d port buffers beside their pins, farthest %.2f um" $placed $worst]
