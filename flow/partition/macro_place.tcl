# ==============================================================================
# macro_place.tcl : table banks on both sides of their engines
# ==============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_low   [ord::dbu_to_microns [$core yMin]]
set core_high  [ord::dbu_to_microns [$core yMax]]

# ------------------------------------------------------------------------------
# Banks by engine
# ------------------------------------------------------------------------------

# An engine is named by its kind and its number, which comes either from the
# instance name (u_matcher0) or from the generate block around it
# (g_engine[0].u_matcher).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {![regexp {^(.*?)u_((?:de)?matcher)([0-9]*)\W.*u_bank([0-3])\W} $name -> prefix kind number bank]} {
    utl::error FLW 901 "SRAM $name belongs to no engine bank"
  }
  if {$number eq "" && ![regexp {([0-9]+)\D*$} $prefix -> number]} {
    utl::error FLW 902 "SRAM $name has no engine number"
  }
  dict set banks $kind$number $bank $inst
}

# Each matcher sits next to the dematcher of the same number, pair 0 nearest
# the pins.
set pairs [expr {[dict size $banks] / 2}]
set engine_order {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend engine_order matcher$pair dematcher$pair
}
foreach engine $engine_order {
  if {![dict exists $banks $engine] || [dict size [dict get $banks $engine]] != 4} {
    utl::error FLW 903 "engine $engine does not have four banks"
  }
}
if {[dict size $banks] != [llength $engine_order]} {
  utl::error FLW 904 "engines found: [dict keys $banks], expected $engine_order"
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------

# Macro origins sit on the M4 track pitch in y, so every SRAM pin lies on a
# track. The upper and lower banks stand flush with the core edges, and the
# channel between them carries the clock trunk and the wires that cross the
# columns below M5.
set macro        [[dict get $banks matcher0 0] getMaster]
set macro_width  [ord::dbu_to_microns [$macro getWidth]]
set macro_height [ord::dbu_to_microns [$macro getHeight]]
set x_grid       0.054
set y_grid       0.048

set strip_width  15.12
set engine_pitch [expr {($core_right - $core_left - $strip_width) / [llength $engine_order]}]
set logic_width  [expr {$engine_pitch - 2 * $macro_width}]

set upper_y [expr {floor(($core_high - $macro_height) / $y_grid + 1e-6) * $y_grid}]
set lower_y [expr {ceil($core_low / $y_grid - 1e-6) * $y_grid}]

utl::info FLW 905 [format "engine pitch %.3f um, logic column %.3f um" $engine_pitch $logic_width]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Banks 0 and 1 sit mirrored on the west side of the engine, banks 2 and 3
# unmirrored on the east side, so the pins of all four face the engine.
set column 0
foreach engine $engine_order {
  set west_x [expr {$core_left + $strip_width + $column * $engine_pitch}]
  set west_x [expr {ceil($west_x / $x_grid - 1e-6) * $x_grid}]
  set east_x [expr {$core_left + $strip_width + ($column + 1) * $engine_pitch}]
  set east_x [expr {floor($east_x / $x_grid + 1e-6) * $x_grid - $macro_width}]

  foreach {bank x y orientation} [list 0 $west_x $upper_y MY \
                                       1 $west_x $lower_y MY \
                                       2 $east_x $upper_y R0 \
                                       3 $east_x $lower_y R0] {
    set inst [dict get $banks $engine $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  incr column
}
