# ==============================================================================
# lib_compare_shifted_arc.tcl : bad top model, one arc 100 ps late
# ==============================================================================

set pin   pl_out_valid
set shift 100.0

set channel [open $::env(GOOD_LIB)]
set lines   [split [read $channel] \n]
close $channel

# The pin has its arcs from clk, a late and an early group. Only their delay
# tables move, so their slew tables and every other pin stay as written. A
# table's values run from its values line to the line that ends in ");".
set opening "    pin(\"$pin\") \{"
set closing "    \}"
set inside  0
set table   ""
set values  0
set shifted 0
set output  {}
foreach line $lines {
  if {$line eq $opening} {
    set inside 1
  } elseif {$inside && $line eq $closing} {
    set inside 0
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set values 0
  }
  if {$inside && $table in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
    set values 1
    incr shifted
  }
  if {$values} {
    set last [regexp {\);$} $line]
    set moved ""
    set rest  $line
    while {[regexp {^([^"]*)"([^"]*)"(.*)$} $rest -> head row rest]} {
      set row [join [lmap value [split $row ,] {format %.5f [expr {[string trim $value] + $shift}]}] ", "]
      append moved "$head\"$row\""
    }
    set line "$moved$rest"
    if {$last} { set values 0 }
  }
  lappend output $line
}
if {$shifted != 4} {
  puts "FAIL: $shifted delay tables of the clk arcs to $pin shifted, not 4"
  exit 1
}

set channel [open $::env(BAD_LIB) w]
puts -nonewline $channel [join $output \n]
close $channel
puts "clk to $pin delay tables shifted by $shift ps in $::env(BAD_LIB)"
