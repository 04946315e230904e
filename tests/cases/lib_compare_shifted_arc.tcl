# ==============================================================================
# lib_compare_shifted_arc.tcl : bad top model, one arc 100 ps late
# ==============================================================================

set pin   pl_out_valid
set shift 100.0

set channel [open $::env(GOOD_LIB)]
set lines   [split [read $channel] \n]
close $channel

# The pin has one arc, from clk. Only its delay tables move, so its slew
# tables and every other pin stay as written.
set opening "    pin(\"$pin\") \{"
set closing "    \}"
set inside  0
set table   ""
set shifted 0
set output  {}
foreach line $lines {
  if {$line eq $opening} {
    set inside 1
  } elseif {$inside && $line eq $closing} {
    set inside 0
  }
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  if {$inside && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    set line  "$head[join $moved ,]$tail"
    incr shifted
  }
  lappend output $line
}
if {$shifted != 2} {
  puts "FAIL: $shifted delay tables of the clk arc to $pin shifted, not 2"
  exit 1
}

set channel [open $::env(BAD_LIB) w]
puts -nonewline $channel [join $output \n]
close $channel
puts "clk to $pin delay tables shifted by $shift ps in $::env(BAD_LIB)"
