# ==============================================================================
# flat_timing.tcl : flat timing of the top and every partition copy
# ==============================================================================

set failures 0
set top      chubut_dm

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc give_up {message} {
  fail $message
  puts "FLAT TIMING FAIL (did not run)"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# One corner per session, so that no generated clock mixes corners.
set corner [setting FLAT_CORNER]
switch -- $corner {
  slow    { set checks {setup hold} }
  fast    { set checks {hold} }
  default { give_up "corner $corner is neither slow nor fast" }
}

# ------------------------------------------------------------------------------
# Netlists and libraries
# ------------------------------------------------------------------------------

foreach path [concat [setting FLAT_LIBS] [setting FLAT_PART_NETLIST] [setting FLAT_TOP_NETLIST] [setting FLAT_SDC]] {
  if {![file exists $path]} {
    give_up "$path is missing"
  }
}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist [list $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    give_up "$netlist cannot be read: $message"
  }
}
if {[catch {link_design $top} message]} {
  give_up "$top does not link: $message"
}

set partitions [get_cells -quiet -filter "ref_name == dm_partition" *]
if {[llength $partitions] != 8} {
  fail "the top holds [llength $partitions] copies of dm_partition, not 8"
}
if {[llength $partitions] == 0} {
  give_up "no partition to time"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set top_spef  [optional FLAT_TOP_SPEF]
set part_spef [optional FLAT_PART_SPEF]
set extracted [expr {$top_spef ne "" && $part_spef ne "" && [file exists $top_spef] && [file exists $part_spef]}]
if {$extracted} {
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $part_spef
  }
} else {
  fail "ran without parasitics (top [expr {$top_spef eq "" ? "none given" : $top_spef}], partition\
        [expr {$part_spef eq "" ? "none given" : $part_spef}]), so no figure below is a sign-off figure"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port delays then refer to the mean clock arrival at the registers, as in
# sign-off. Without a port register's latency they would count from the
# clock port instead.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAM has a typical view only. Its copies inside the partitions get the
# same doubled derate as in the partition's own constraints, where the early
# derate leaves the hold checks alone because it would shrink them.
set memories [get_lib_cells -quiet */fakeram_256x64]
if {[llength $memories] == 0} {
  give_up "no Liberty cell fakeram_256x64 among FLAT_LIBS"
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay -cell_check $memories

# ------------------------------------------------------------------------------
# Slack at every endpoint, by instance
# ------------------------------------------------------------------------------

# Endpoints inside a partition copy are named after its instance, every
# other endpoint belongs to the spine.
set groups [concat spine [lmap instance $partitions {get_full_name $instance}]]
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  give_up "no timing endpoint after linking"
}

foreach check $checks {
  set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
  foreach group $groups {
    dict set worst $check $group 1e30
    dict set total $check $group 0.0
    dict set count $check $group 0
  }
  foreach pin $endpoints {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
      give_up "unreadable $check slack at [get_full_name $pin]: $slack"
    }
    if {$slack > 1e20} continue
    set name  [get_full_name $pin]
    set group [lindex [split $name /] 0]
    if {![dict exists $worst $check $group] || ![string match */* $name]} {
      set group spine
    }
    if {$slack < [dict get $worst $check $group]} {
      dict set worst $check $group $slack
    }
    if {$slack < 0} {
      dict set total $check $group [expr {[dict get $total $check $group] + $slack}]
      dict set count $check $group [expr {[dict get $count $check $group] + 1}]
    }
  }
}

puts ""
puts "flat timing, $corner corner, [llength $endpoints] endpoints, parasitics: [expr {$extracted ? "extracted" : "none"}]"
puts ""
puts [format "%-12s %-6s %12s %14s %10s" group check "WNS (ps)" "TNS (ps)" failing]
foreach check $checks {
  set design_worst 1e30
  set design_total 0.0
  foreach group $groups {
    set group_worst [dict get $worst $check $group]
    puts [format "%-12s %-6s %12s %14.1f %10d" $group $check \
      [expr {$group_worst > 1e20 ? "-" : [format %.1f $group_worst]}] \
      [dict get $total $check $group] [dict get $count $check $group]]
    set design_worst [expr {min($design_worst, $group_worst)}]
    set design_total [expr {$design_total + [dict get $total $check $group]}]
  }
  puts [format "%-12s %-6s %12.1f %14.1f" all $check $design_worst $design_total]
  dict set summary $check [list $design_worst $design_total]
  if {$design_worst < 0} {
    fail [format "%s WNS %.1f ps, TNS %.1f ps at the %s corner" $check $design_worst $design_total $corner]
  }
}

# ------------------------------------------------------------------------------
# Paths across the partition boundary
# ------------------------------------------------------------------------------

# Hub registers reach the partition input registers through the input pins,
# and the partition output registers reach the hub through the output pins.
# Clock and scan pins are left out.
set excluded {clk scan_en test_mode scan_in* scan_out*}
set crossing [dict create]
puts ""
puts [format "%-12s %-6s %18s %18s" instance check "hub to part (ps)" "part to hub (ps)"]
foreach instance $partitions {
  set name [get_full_name $instance]
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects $instance -filter "direction == $direction"] {
      set port [lindex [split [get_full_name $pin] /] end]
      set keep 1
      foreach pattern $excluded {
        if {[string match $pattern $port]} { set keep 0 }
      }
      if {$keep} { lappend pins $pin }
    }
    dict set boundary $name $direction $pins
  }
  foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set row {}
    foreach direction {input output} {
      set paths [find_timing_paths -through [dict get $boundary $name $direction] -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        fail "no $check path through the $direction pins of $name"
        lappend row "-"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend row [format %.1f $slack]
      dict lappend crossing "$check $direction" [list $slack $name]
    }
    puts [format "%-12s %-6s %18s %18s" $name $check {*}$row]
  }
}

foreach check $checks {
  foreach direction {input output} label {"hub to partition inputs" "partition outputs to hub"} {
    if {![dict exists $crossing "$check $direction"]} continue
    set slacks   [lsort -real -index 0 [dict get $crossing "$check $direction"]]
    set negative [llength [lsearch -all -inline -regexp $slacks {^-}]]
    lassign [lindex $slacks 0] slack name
    if {$slack < 0} {
      fail [format "%s %s: worst %.1f ps at %s, %d of %d copies negative" \
        $check $label $slack $name $negative [llength $slacks]]
    }
  }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set report [expr {[optional FLAT_REPORT] ne "" ? $::env(FLAT_REPORT) : "flat_timing_$corner.rpt"}]
file mkdir [file dirname $report]
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay $delay -group_path_count 1 -fields {slew capacitance fanout} -format full_clock_expanded >> $report
  set all_inputs  [concat {*}[lmap instance $partitions {dict get $boundary [get_full_name $instance] input}]]
  set all_outputs [concat {*}[lmap instance $partitions {dict get $boundary [get_full_name $instance] output}]]
  report_checks -through $all_inputs -path_delay $delay -format full_clock_expanded >> $report
  report_checks -through $all_outputs -path_delay $delay -format full_clock_expanded >> $report
}
puts ""
puts "worst paths in $report"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach check $checks {
  lassign [dict get $summary $check] design_worst design_total
  puts [format "FIGURE flat_%s_wns_%s_ps %.1f" $check $corner $design_worst]
  puts [format "FIGURE flat_%s_tns_%s_ps %.1f" $check $corner $design_total]
}
if {$failures > 0} {
  puts "FLAT TIMING FAIL ($corner corner, $failures failures[expr {$extracted ? "" : ", no parasitics"}])"
  exit 1
}
puts "FLAT TIMING PASS ($corner corner)"
exit 0
