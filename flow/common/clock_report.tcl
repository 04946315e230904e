# ==============================================================================
# clock_report.tcl : clock insertion delay and skew at one corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_DB)

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 940 "the clock report takes one corner, not $corner"
}

# Parasitics are read before and again after the constraints, since a load
# that the SDC sets after the SPEF is timed wrongly until it is read again.
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set sinks [dict create flop {} sram {} clock_gate {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
    dict lappend sinks flop "[$inst getName]/CLK"
  } elseif {[string match fakeram* $master]} {
    dict lappend sinks sram "[$inst getName]/clk"
  } elseif {[string match ICG* $master]} {
    dict lappend sinks clock_gate "[$inst getName]/CLK"
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The arrivals exist only once timing has been updated.
report_worst_slack -max
report_worst_slack -min

# Each sink's latency is midway between its early and late arrival of the
# rising edge, as the sign-off port budgets count it.
proc latency_ps {pin_name} {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  return [expr {[lindex [dict get $arrivals clk] 1] * 1e12}]
}

set report [open $::env(CLOCK_REPORT_FILE) w]
proc emit {line} {
  puts $line
  puts $::report $line
}

emit "clock clk at corner $corner, database [file tail $::env(CLOCK_REPORT_DB)],\
 parasitics [expr {$spef eq "" ? "estimated" : [file tail $spef]}]"
emit [format "%-12s %6s %9s %9s %9s %9s" sinks count min_ps mean_ps max_ps spread_ps]

set figures {}
dict for {kind pins} $sinks {
  set values {}
  foreach pin $pins {
    set value [latency_ps $pin]
    if {$value eq ""} {
      utl::warn FLW 941 "$pin has no arrival of clk"
      continue
    }
    lappend values $value
  }
  if {![llength $values]} {
    emit [format "%-12s %6d" $kind 0]
    continue
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set figures $kind [list $low $mean $high]
  emit [format "%-12s %6d %9.1f %9.1f %9.1f %9.1f" $kind [llength $values] $low $mean $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

lassign [dict get $figures flop] flop_low flop_mean flop_high
set all_low  [expr {min($flop_low, [lindex [dict get $figures sram] 0])}]
set all_high [expr {max($flop_high, [lindex [dict get $figures sram] 2])}]

emit [format "FIGURE clock_insertion_%s_ps %.1f" $corner $flop_mean]
emit [format "FIGURE clock_skew_flops_%s_ps %.1f" $corner [expr {$flop_high - $flop_low}]]
emit [format "FIGURE clock_skew_sinks_%s_ps %.1f" $corner [expr {$all_high - $all_low}]]
emit [format "FIGURE clock_sram_offset_%s_ps %.1f" $corner [expr {[lindex [dict get $figures sram] 1] - $flop_mean}]]
close $report
