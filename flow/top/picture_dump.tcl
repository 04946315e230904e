# ==============================================================================
# picture_dump.tcl : instance outlines of a top database for the picture
# ==============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_CSV) w]
set die [$block getDieArea]
puts $out "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach b [$block getBlockages] { set r [$b getBBox]; puts $out "keepout,[$r xMin],[$r yMin],[$r xMax],[$r yMax]" }
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $m]} continue
  set r [$inst getBBox]
  set n [$inst getName]
  if {$m eq "dm_partition"} { set k partition } elseif {[regexp {clock|clkbuf|clkload|delaybuf} $n]} { set k clock } elseif {[regexp {^(SDF|DFF|ASYNC)} $m]} { set k flop } else { set k cell }
  puts $out "$k,[$r xMin],[$r yMin],[$r xMax],[$r yMax]"
}
close $out
