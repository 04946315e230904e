# ==============================================================================
# clock_report.tcl : hub and partition register latency at one corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_STAGE).odb $::env(CLOCK_STAGE).sdc

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(CLOCK_STAGE).spef
  set wires "extracted"
} elseif {[string match 5_* $::env(CLOCK_STAGE)] || [string match 6_* $::env(CLOCK_STAGE)]} {
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

set corner $::env(CORNERS)
set limit  30.0

# ------------------------------------------------------------------------------
# Partition latency from the view
# ------------------------------------------------------------------------------

# The view of each corner gives the earliest and latest latency from the clk
# pin to the partition's registers as its min and max_clock_tree_path arcs.
# Their midpoint stands for the partition's registers.
set view [lindex $::env([string toupper $corner]_LIB_FILES) end]
set file [open $view]
set text [read $file]
close $file
foreach side {min max} {
  set pattern [format {pin\("clk"\).*?%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
  if {![regexp $pattern $text -> inside($side)]} {
    utl::error FLW 961 "no ${side}_clock_tree_path on clk in $view"
  }
}
set internal [expr {($inside(min) + $inside(max)) / 2}]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

set hub {}
set spine {}
set axi {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    set latency [ps [lindex [dict values $corners] 0]]
    set name [get_full_name $pin]
    if {$clock eq "axi_clk"} {
      lappend axi $latency
    } elseif {[string match u_hub.* $name]} {
      lappend hub $latency
    } else {
      lappend spine $latency
    }
  }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "== clock balance at $corner, $::env(CLOCK_STAGE), wires from $wires"
puts $report [format "%-22s %6s %9s %9s %9s" group count min mean max]
foreach {label values} [list "hub registers" $hub "other spine, clk" $spine "AXI registers" $axi] {
  if {![llength $values]} continue
  puts $report [format "%-22s %6d %9.1f %9.1f %9.1f" $label {*}[summary $values]]
}

lassign [summary $hub] count hub_min hub_mean hub_max
puts $report ""
puts $report [format "partition latency inside the view: %.1f to %.1f ps, midpoint %.1f ps" \
  $inside(min) $inside(max) $internal]
puts $report [format "%-12s %9s %9s %9s %10s" instance pin inside total "vs hub"]

set worst 0.0
set instances {}
foreach inst [get_cells u_part_*] {
  if {[get_property $inst ref_name] eq "dm_partition"} {
    lappend instances [get_full_name $inst]
  }
}
foreach name [lsort $instances] {
  set pin  [get_pins $name/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrival [ps [lindex [dict values [dict get $arrivals clk]] 0]]
  set total [expr {$arrival + $internal}]
  set off [expr {$total - $hub_mean}]
  set worst [expr {max($worst, abs($off))}]
  puts $report [format "%-12s %9.1f %9.1f %9.1f %+10.1f" $name $arrival $internal $total $off]
}

set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts $report ""
puts $report [format "%s: worst offset of a partition from the mean of the hub registers %.1f ps, limit %.0f ps" \
  $verdict $worst $limit]
puts $report [format "FIGURE clock_balance_%s_ps %.1f" $corner $worst]
close $report

# A miss ends the session with an error, so that make top-clock-report and
# make signoff fail on it.
if {$verdict eq "FAIL"} {
  utl::error FLW 994 [format "clock balance at %s: %.1f ps is over the %.0f ps limit" $corner $worst $limit]
}
