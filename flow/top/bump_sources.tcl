# ==============================================================================
# bump_sources.tcl : bump feed points on the M9 straps for sign-off
# ==============================================================================

# Bumps of one rail stand 50 um apart in x and y, and the other rail's bumps
# sit 25 um off in both. Each 16 um pad feeds the M9 strap of its rail under
# its centre at five points along the strap. The points are written as the
# [power] table of the sign-off configuration.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set bump_pitch 50.0
set pad        16.0
set offsets    {-6.0 -3.0 0.0 3.0 6.0}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc straps {block net_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

proc on_strap {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

set width  [um [$die xMax]]
set height [um [$die yMax]]

# ------------------------------------------------------------------------------
# Bump columns on the straps
# ------------------------------------------------------------------------------

# The VDD columns start at the VDD strap nearest the die centre less a whole
# number of bump pitches, so the array is centred on the die.
set vdd_boxes [straps $block VDD]
set vss_boxes [straps $block VSS]
set vdd_x {}
foreach box $vdd_boxes {
  lappend vdd_x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
}
set vdd_x [lsort -real -unique $vdd_x]

set centre [lindex $vdd_x 0]
foreach x $vdd_x {
  if {abs($x - $width / 2) < abs($centre - $width / 2)} { set centre $x }
}
set first_x [expr {$centre - floor(($centre - $pad / 2) / $bump_pitch) * $bump_pitch}]
set first_y [expr {$height / 2 - floor(($height / 2 - $pad / 2) / $bump_pitch) * $bump_pitch}]

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

set output [open $::env(BUMP_TOML) w]
puts $output "\[power\]"
foreach {net boxes shift} [list VDD $vdd_boxes 0.0 VSS $vss_boxes [expr {$bump_pitch / 2}]] {
  set points {}
  set bumps 0
  for {set x [expr {$first_x + $shift}]} {$x + $pad / 2 <= $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$first_y + $shift}]} {$y + $pad / 2 <= $height} {set y [expr {$y + $bump_pitch}]} {
      set found 0
      foreach offset $offsets {
        set point_y [expr {$y + $offset}]
        if {![on_strap $boxes $x $point_y]} continue
        lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        set found 1
      }
      incr bumps $found
      if {!$found} {
        utl::warn FLW 971 [format "no %s strap under the bump at (%.2f, %.2f)" $net $x $y]
      }
    }
  }
  utl::info FLW 972 "$net: $bumps bumps, [llength $points] feed points"
  puts $output "sources.$net = \["
  for {set i 0} {$i < [llength $points]} {incr i 5} {
    puts $output "  [join [lrange $points $i [expr {$i + 4}]] {, }],"
  }
  puts $output "\]"
}
close $output
