# ==============================================================================
# stage_report.tcl : timing and cells of a top stage after the tree
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Parasitics as the stage knows them: extracted at the end, from the global
# routes after routing has started, from placement before.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set wires "extracted"
} elseif {[regexp {^(5|6)_} $stage]} {
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

set report [open $::env(STAGE_REPORT) w]
set block  [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set cells 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

puts $report "== chubut_dm at $stage, wires from $wires"
puts $report [format "cells        %d, %.1f um2 without fill, decap and taps" $cells $area]
puts $report [format "SLVT share   %.1f %%" [expr {100.0 * $slvt / max(1, $cells)}]]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

puts $report ""
foreach name [sta::scenes] {
  set corner [sta::find_scene $name]
  puts $report [format "setup %-5s WNS %8.1f ps  TNS %10.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]]
  puts $report [format "hold  %-5s WNS %8.1f ps  TNS %10.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}

foreach {check corner} {max slow min fast} {
  puts $report ""
  puts $report "worst [expr {$check eq "max" ? "setup" : "hold"}] endpoints at $corner"
  set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 10 \
                               -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts $report [format "%8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

close $report
