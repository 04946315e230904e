# ==============================================================================
# place_report.tcl : timing, area and cell counts after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(PLACE_REPORT) w]
set block  [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set counts [dict create total 0 flop 0 buffer 0 comb 0 clock_gate 0 macro 0 physical 0 slvt 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts total
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    dict incr counts flop
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffer
  } else {
    dict incr counts comb
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set die [$block getDieArea]
puts $report "== $::env(DESIGN_NAME) after placement"
puts $report [format "die                 %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "cells               %d" [dict get $counts total]]
puts $report [format "  flops             %d" [dict get $counts flop]]
puts $report [format "  clock gates       %d" [dict get $counts clock_gate]]
puts $report [format "  buffers/inverters %d" [dict get $counts buffer]]
puts $report [format "  combinational     %d" [dict get $counts comb]]
puts $report [format "  SLVT share        %.1f %%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
puts $report [format "taps                %d" [dict get $counts physical]]
puts $report [format "macros              %d" [dict get $counts macro]]
puts $report [format "cell area           %.1f um2, taps included" $cell_area]
puts $report [format "row area            %.1f um2" $row_area]
puts $report [format "utilization         %.1f %% of the rows" [expr {100.0 * $cell_area / $row_area}]]

# ------------------------------------------------------------------------------
# Timing summary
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

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Each path is summarized by its end points, its depth in cells and the three
# stages that take most of its delay. Paths that differ only in the bits of
# a bus are shown once.
puts $report ""
puts $report "worst setup paths at the slow corner, one per pair of buses"
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
                             -endpoint_path_count 1 -sort_by_slack]
set shown {}
foreach path $paths {
  set pair [regsub -all {\[[0-9]+\]} "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]" {[*]}]
  if {[dict exists $shown $pair] || [dict size $shown] >= 15} continue
  dict set shown $pair 1
  set points [get_property $path points]
  set stages {}
  set previous 0.0
  set depth 0
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay   [expr {$arrival - $previous}]
    set previous $arrival
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
      set cell [[[$pin instance] liberty_cell] name]
      lappend stages [list $delay "[get_full_name $pin] ($cell)"]
    }
  }
  set top [lrange [lsort -real -decreasing -index 0 $stages] 0 2]
  puts $report [format "%8.1f ps  %s -> %s  (%d cells, %.0f ps)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $depth $previous]
  foreach stage $top {
    puts $report [format "            %6.1f ps  %s" {*}$stage]
  }
}

close $report
puts [exec cat $::env(PLACE_REPORT)]
