# ==============================================================================
# partition_place.tcl : partitions around the spine, monitor keep-out
# ==============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dm_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
foreach side {w e} {
  foreach row {1 2 3 4} {
    if {![dict exists $partitions u_part_$side$row]} {
      utl::error FLW 931 "partition instance u_part_$side$row is missing"
    }
  }
}

# ------------------------------------------------------------------------------
# Columns and rows
# ------------------------------------------------------------------------------

# Partition origins sit on a 2.16 um grid in y, common to the rows and to the
# M4 tracks, so every partition pin lands on a top-level track. The plain
# channel is the largest that the grid allows below 10 um, and the gap for
# the keep-out the smallest that leaves 2 um of routing on either side of it.
set master        [[dict get $partitions u_part_w1] getMaster]
set width         [ord::dbu_to_microns [$master getWidth]]
set height        [ord::dbu_to_microns [$master getHeight]]
set y_grid        2.16
set edge_margin   10.8
set spine_width   40.5
set keepout_size  30.0
set channel_pitch [expr {floor(($height + 10.0) / $y_grid + 1e-6) * $y_grid}]
set keepout_pitch [expr {ceil(($height + $keepout_size + 4.0) / $y_grid - 1e-6) * $y_grid}]

set die_left  [ord::dbu_to_microns [$die xMin]]
set die_top   [ord::dbu_to_microns [$die yMax]]
set west_x    [expr {$die_left + $edge_margin}]
set east_x    [expr {$west_x + $width + $spine_width}]
set first_y   [expr {floor(($die_top - $edge_margin - $height) / $y_grid + 1e-6) * $y_grid}]

# The west column steps over the keep-out between rows 2 and 3, so its lower
# two rows sit further south than their east neighbours.
set rows_y [dict create \
  w1 $first_y \
  w2 [expr {$first_y - $channel_pitch}] \
  w3 [expr {$first_y - $channel_pitch - $keepout_pitch}] \
  w4 [expr {$first_y - 2 * $channel_pitch - $keepout_pitch}] \
  e1 $first_y \
  e2 [expr {$first_y - $channel_pitch}] \
  e3 [expr {$first_y - 2 * $channel_pitch}] \
  e4 [expr {$first_y - 3 * $channel_pitch}]]

if {[dict get $rows_y w4] < [ord::dbu_to_microns [$die yMin]] + $edge_margin - 1e-6} {
  utl::error FLW 932 "the die is too short for the west column"
}
if {$east_x + $width > [ord::dbu_to_microns [$die xMax]] - $edge_margin + 1e-6} {
  utl::error FLW 933 "the die is too narrow for both columns and the spine"
}

utl::info FLW 934 [format "channel %.2f um, keep-out gap %.2f um, west shift %.2f um" \
  [expr {$channel_pitch - $height}] [expr {$keepout_pitch - $height}] \
  [expr {$keepout_pitch - $channel_pitch}]]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The west copies are mirrored about the spine, so the pin edge of every
# copy faces it.
dict for {place y} $rows_y {
  set side [string index $place 0]
  set x [expr {$side eq "w" ? $west_x : $east_x}]
  set orientation [expr {$side eq "w" ? "MY" : "R0"}]
  place_macro -macro_name u_part_$place -location [list $x $y] -orientation $orientation
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The monitor keep-out is a hard placement blockage and a routing blockage on
# M1 to M7. Its east edge is on the spine and its centre midway between w2
# and w3.
set gap_low   [expr {[dict get $rows_y w3] + $height}]
set gap_high  [dict get $rows_y w2]
set keepout_x [expr {$west_x + $width - $keepout_size}]
set keepout_y [expr {($gap_low + $gap_high - $keepout_size) / 2}]

set x0 [ord::microns_to_dbu $keepout_x]
set y0 [ord::microns_to_dbu $keepout_y]
set x1 [ord::microns_to_dbu [expr {$keepout_x + $keepout_size}]]
set y1 [ord::microns_to_dbu [expr {$keepout_y + $keepout_size}]]

odb::dbBlockage_create $block $x0 $y0 $x1 $y1
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# The tap step cuts rows around macros only, so the rows that cross the
# keep-out are cut here, before taps and end caps are inserted.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set west_sites [expr {($x0 - $row_x) / $site_width}]
  set east_x     [expr {$row_x + (($x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

utl::info FLW 935 [format "keep-out at (%.3f, %.3f)" $keepout_x $keepout_y]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source $::env(TOP_DIR)/pins.tcl
