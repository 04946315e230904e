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

# One corner and one mode per session, so that no generated clock mixes
# corners and no case analysis mixes modes.
set corner [setting FLAT_CORNER]
switch -- $corner {
  slow    { set checks {setup hold} }
  fast    { set checks {hold} }
  default { give_up "corner $corner is neither slow nor fast" }
}
set mode [setting FLAT_MODE]
if {$mode ni {func shift}} {
  give_up "mode $mode is neither func nor shift"
}
set run "$mode mode, $corner corner"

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

# In shift the AXI clock gate passes the clock edge as in func
# (scripts/axi_clock_latency.tcl).
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] axi_clock_latency.tcl]
  if {[catch {axi_clock_latency} message]} {
    give_up $message
  }
}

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
set instances [lsort [lmap instance $partitions {get_full_name $instance}]]
set groups    [concat spine $instances]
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
puts "flat timing, $run, [llength $endpoints] endpoints, parasitics: [expr {$extracted ? "extracted" : "none"}]"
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
    fail [format "%s WNS %.1f ps, TNS %.1f ps, %s" $check $design_worst $design_total $run]
  }
}

# ------------------------------------------------------------------------------
# Slack across the partition boundary
# ------------------------------------------------------------------------------

# A path belongs to the copies in which it starts and ends. It runs into a
# copy when it starts outside and ends inside, out of a copy when it starts
# inside and ends outside, and is internal when both ends lie in one copy or
# both at the top. A path from one copy to another runs out of the first and
# into the second.
proc owner {pin} {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {[string match */* $name] && $first in $::instances} {
    return $first
  }
  return top
}

# Startpoints are the clock pins of registers and SRAM macros and the input
# ports. all_registers finds the macros by their clock-to-output arcs.
set owners [concat $instances top]
foreach name $owners {
  dict set starts $name {}
  dict set ends   $name {}
}
foreach pin [concat [all_registers -clock_pins] [all_inputs]] {
  dict lappend starts [owner $pin] $pin
}
foreach pin $endpoints {
  dict lappend ends [owner $pin] $pin
}

proc other_than {table name} {
  set pins {}
  dict for {key value} $table {
    if {$key ne $name} { lappend pins {*}$value }
  }
  return $pins
}

# Path ends are freed by the next search, so each worst path is read and, if
# it fails, written out at once.
proc worst_paths {from to} {
  set found {}
  if {[llength $from] == 0 || [llength $to] == 0} {
    return $found
  }
  set delay [expr {"setup" in $::checks ? "min_max" : "min"}]
  set path_ends {}
  foreach path_end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
    set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
    set slack [get_property $path_end slack]
    if {![dict exists $found $check] || $slack < [lindex [dict get $found $check] 0]} {
      dict set found $check [list $slack [get_full_name [get_property $path_end startpoint]] \
                                  [get_full_name [get_property $path_end endpoint]]]
      dict set path_ends $check $path_end
    }
  }
  dict for {check path_end} $path_ends {
    if {[lindex [dict get $found $check] 0] < 0} {
      sta::set_report_path_format full_clock_expanded
      sta::redirect_string_begin
      sta::report_path_end $path_end
      dict lappend found text [sta::redirect_string_end]
    }
  }
  return $found
}

set rows {}
foreach name $instances {
  lappend rows [list $name in       [other_than $starts $name] [dict get $ends $name]]
  lappend rows [list $name out      [dict get $starts $name]   [other_than $ends $name]]
  lappend rows [list $name internal [dict get $starts $name]   [dict get $ends $name]]
}
lappend rows [list top internal [dict get $starts top] [dict get $ends top]]

set failing_paths {}
set row_slack     {}
foreach row $rows {
  lassign $row name direction from to
  set found [worst_paths $from $to]
  foreach check $checks {
    if {![dict exists $found $check]} {
      fail "no $check path $direction $name, $run"
      continue
    }
    dict set row_slack $name $direction $check [dict get $found $check]
  }
  if {[dict exists $found text]} {
    lappend failing_paths {*}[dict get $found text]
  }
}

# Every path lies in a row, so the worst row must match the worst endpoint.
# A path that none of the startpoints above begins would show here.
foreach check $checks {
  set table_worst 1e30
  foreach row $rows {
    lassign $row name direction
    if {[dict exists $row_slack $name $direction $check]} {
      set table_worst [expr {min($table_worst, [lindex [dict get $row_slack $name $direction $check] 0])}]
    }
  }
  set design_worst [lindex [dict get $summary $check] 0]
  if {abs($table_worst - $design_worst) > 0.05} {
    fail [format "worst %s path of the boundary table %.1f ps, of the endpoints %.1f ps, %s" \
      $check $table_worst $design_worst $run]
  }
}

proc slack_text {name direction check} {
  if {![dict exists $::row_slack $name $direction $check]} {
    return "-"
  }
  return [format %.1f [lindex [dict get $::row_slack $name $direction $check] 0]]
}

set table {}
lappend table "boundary slack, $run (ps)"
lappend table ""
lappend table [format "%-12s %-9s %10s %10s" instance direction setup hold]
foreach row $rows {
  lassign $row name direction
  lappend table [format "%-12s %-9s %10s %10s" $name $direction \
    [slack_text $name $direction setup] [slack_text $name $direction hold]]
}
puts ""
puts [join $table \n]

foreach check $checks {
  foreach direction {in out internal} label {"into a copy" "out of a copy" "inside one copy"} {
    set negative 0
    set worst_slack 1e30
    foreach name $instances {
      if {![dict exists $row_slack $name $direction $check]} continue
      set slack [lindex [dict get $row_slack $name $direction $check] 0]
      if {$slack < 0} { incr negative }
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_name  $name
      }
    }
    if {$worst_slack < 0} {
      fail [format "%s %s: worst %.1f ps at %s, %d of %d copies negative, %s" \
        $check $label $worst_slack $worst_name $negative [llength $instances] $run]
    }
  }
  if {[dict exists $row_slack top internal $check] && [lindex [dict get $row_slack top internal $check] 0] < 0} {
    fail [format "%s at the top alone: %s ps, %s" $check [slack_text top internal $check] $run]
  }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

set report [expr {[optional FLAT_REPORT] ne "" ? $::env(FLAT_REPORT) : "flat_timing_${mode}_$corner.rpt"}]
file mkdir [file dirname $report]
close [open $report w]
foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay $delay -group_path_count 1 -fields {slew capacitance fanout} -format full_clock_expanded >> $report
}

set channel [open $report a]
puts $channel ""
puts $channel [lindex $table 0]
puts $channel ""
puts $channel [format "%-12s %-9s %-6s %10s  %s" instance direction check slack "startpoint -> endpoint"]
foreach row $rows {
  lassign $row name direction
  foreach check $checks {
    if {![dict exists $row_slack $name $direction $check]} continue
    lassign [dict get $row_slack $name $direction $check] slack start end
    puts $channel [format "%-12s %-9s %-6s %10.1f  %s -> %s" $name $direction $check $slack $start $end]
  }
}
if {[llength $failing_paths] > 0} {
  puts $channel ""
  puts $channel "failing boundary paths"
  puts $channel [join $failing_paths \n]
}
close $channel
puts ""
puts "worst paths in $report"

# ------------------------------------------------------------------------------
# Transition and load limits
# ------------------------------------------------------------------------------

# The partition abstract gives its pins no limits, so the first cells behind
# them are judged only here.
set limits_report "[file rootname $report]_limits.rpt"
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators > $limits_report.pins
set pins ""
if {[file exists $limits_report.pins]} {
  set channel [open $limits_report.pins]
  set pins [read $channel]
  close $channel
  file delete $limits_report.pins
}
set channel [open $limits_report w]
puts $channel "transition and load limits, $run: $slew_violations and $load_violations pins over"
puts -nonewline $channel $pins
close $channel
puts [format "FIGURE flat_max_slew_violations_%s_%s %d" $mode $corner $slew_violations]
puts [format "FIGURE flat_max_capacitance_violations_%s_%s %d" $mode $corner $load_violations]
if {$slew_violations > 0 || $load_violations > 0} {
  fail [format "%d transition and %d load limits missed, %s, see %s" \
    $slew_violations $load_violations $run $limits_report]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach check $checks {
  lassign [dict get $summary $check] design_worst design_total
  puts [format "FIGURE flat_%s_wns_%s_%s_ps %.1f" $check $mode $corner $design_worst]
  puts [format "FIGURE flat_%s_tns_%s_%s_ps %.1f" $check $mode $corner $design_total]
}
foreach row $rows {
  lassign $row name direction
  foreach check $checks {
    if {![dict exists $row_slack $name $direction $check]} continue
    puts [format "FIGURE flat_%s_%s_%s_%s_%s_ps %s" $check $direction $mode $corner $name \
      [slack_text $name $direction $check]]
  }
}
if {$failures > 0} {
  puts "FLAT TIMING FAIL ($run, $failures failures[expr {$extracted ? "" : ", no parasitics"}])"
  exit 1
}
puts "FLAT TIMING PASS ($run)"
exit 0
