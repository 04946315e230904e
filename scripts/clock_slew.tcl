# ==============================================================================
# clock_slew.tcl : slew at every clock tree pin
# ==============================================================================

set failures 0
set listed   20

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc give_up {message} {
  fail $message
  puts "CLOCK SLEW FAIL (did not run)"
  exit 1
}

foreach variable {CLOCK_SLEW_DB CLOCK_SLEW_SDC CLOCK_SLEW_LIBS CLOCK_SLEW_CORNER CLOCK_SLEW_MODE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set corner $::env(CLOCK_SLEW_CORNER)
set mode   $::env(CLOCK_SLEW_MODE)
set sdc    $::env(CLOCK_SLEW_SDC)
set spef   [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : ""}]

# ------------------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------------------

# The limit is the SDC's own clock-path transition. Without one, the kit's
# clock-pin slew of 60 ps stands in.
set limit ""
set handle [open $sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {\s(-?[0-9.]+)(\s|$)} $line -> limit]} {
      give_up "cannot read the limit in: $line"
    }
  }
}
close $handle
if {$limit eq ""} {
  set limit 60.0
  puts "[file tail $sdc] sets no set_max_transition -clock_path, so the limit is the kit's 60 ps"
} else {
  puts "limit from [file tail $sdc]: $limit ps"
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

foreach library $::env(CLOCK_SLEW_LIBS) {
  if {![file exists $library]} {
    give_up "Liberty file $library is missing"
  }
  read_liberty $library
}
foreach path [list $::env(CLOCK_SLEW_DB) $sdc] {
  if {![file exists $path]} {
    give_up "$path is missing"
  }
}
read_db $::env(CLOCK_SLEW_DB)
read_sdc $sdc
set_propagated_clock [all_clocks]

set extracted 0
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set extracted 1
} else {
  fail "no extracted parasitics ([expr {$spef eq "" ? "none given" : "$spef is missing"}]), slews are estimated from placement"
  if {![info exists ::env(CLOCK_SLEW_RC)] || ![file exists $::env(CLOCK_SLEW_RC)]} {
    give_up "CLOCK_SLEW_RC names no wire RC script for the estimate"
  }
  source $::env(CLOCK_SLEW_RC)
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

set block       [ord::get_db_block]
set clock_nets  [sta::find_all_clk_nets]
set tree_cells  0
set pins        {}
if {[llength $clock_nets] == 0} {
  give_up "no clock net found in $mode mode"
}

foreach net $clock_nets {
  set driver_master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[regexp {^(BUF|INV|CKINV|CLKBUF|HB)} $driver_master]} {
    incr tree_cells
  }
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    lappend pins $pin
  }
}

# Until the tree is built, the port drives every clock pin directly.
if {$tree_cells == 0} {
  fail "no clock tree: no buffer or inverter drives any of the [llength $clock_nets] clock nets"
}

# ------------------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------------------

set worst     0.0
set worst_pin ""
set over      {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    give_up "no slew at [get_full_name $pin] ($slew)"
  }
  if {$slew > $worst} {
    set worst     $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}

puts ""
puts [format "%-28s %s" "database"        $::env(CLOCK_SLEW_DB)]
puts [format "%-28s %s, %s corner" "mode"   $mode $corner]
puts [format "%-28s %s" "parasitics"      [expr {$extracted ? $spef : "placement estimate"}]]
puts [format "%-28s %d" "clock nets"      [llength $clock_nets]]
puts [format "%-28s %d" "tree buffers"    $tree_cells]
puts [format "%-28s %d" "clock pins"      [llength $pins]]
puts [format "%-28s %.1f ps at %s" "worst slew" $worst $worst_pin]
puts [format "%-28s %d over %.1f ps" "pins over the limit" [llength $over] $limit]

if {[llength $over] > 0} {
  fail [format "%d clock pins over %.1f ps" [llength $over] $limit]
  foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 [expr {$listed - 1}]] {
    puts [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

set level [$block getName]
puts [format "FIGURE clock_slew_%s_%s_%s_ps %.1f" $level $mode $corner $worst]
if {$failures > 0} {
  puts "CLOCK SLEW FAIL ($level, $mode, $corner: $failures failures)"
  exit 1
}
puts "CLOCK SLEW PASS ($level, $mode, $corner)"
exit 0
