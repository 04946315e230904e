# ==============================================================================
# eco.tcl : timing ECO of the routed top on extracted wires
# ==============================================================================

# One step a session. ECO_STEP is extract, report, repair or route. Timing
# steps load one mode and one corner, as sign-off does, because with several
# corners loaded the AXI clock gets the slow latency up to its gate at the
# fast corner too. On the third routed top, shift hold at FF read -50.5 ps
# with both corners loaded and +0.3 ps with one.
source $::env(SCRIPTS_DIR)/util.tcl

set step   $::env(ECO_STEP)
set report [open $::env(ECO_REPORT) a]

# ------------------------------------------------------------------------------
# Session setup
# ------------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in
# shift, which leaves the AXI clock without its latency up to the gate. The
# clock arcs of the ICG cells are therefore read without their when
# condition, from copies of the sequential libraries in the work folder.
proc read_views {corner {sta_corner ""}} {
  set libs $::env([string toupper $corner]_LIB_FILES)
  if {$corner eq "typical"} {
    lappend libs $::env(PART_VIEWS)/dm_partition_typical.lib
  }
  file mkdir $::env(OBJECTS_DIR)/lib
  suppress_message STA 1212
  foreach lib $libs {
    if {[string match *SEQ* [file tail $lib]]} {
      set copy $::env(OBJECTS_DIR)/lib/[file tail $lib]
      set in [open $lib]
      set text [read $in]
      close $in
      if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
        utl::error FLW 980 "no ICG clock arc condition found in $lib"
      }
      set out [open $copy w]
      puts -nonewline $out $text
      close $out
      set lib $copy
    }
    if {$sta_corner eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $sta_corner $lib
    }
  }
  if {![llength [get_lib_cells -quiet */dm_partition]]} {
    utl::error FLW 981 "no $corner view of dm_partition is loaded"
  }
}

# Reads the SPEF for every corner of the session. With two corners loaded,
# one read_spef without -corner left the fast corner's clock 6.1 ps early
# against a session of that corner alone (balance step on the release 1.2
# top, u_part_w4 -16.7 against -22.8 ps); read once for each corner, the two
# agreed.
proc read_parasitics {spef} {
  if {[info exists ::eco_corners]} {
    foreach corner $::eco_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# The flow's setting that frees scan_en and test_mode is dropped, so each
# SDC sets its own mode. A SPEF named placement stands for estimated wires,
# to try a step on a database that is not routed yet. The SDC is read after the SPEF, since port budgets
# count from the clock arrivals on the extracted tree, and the SPEF is read
# again after it because the timer keeps the nets' reduced models from then.
proc constrain {mode spef} {
  if {$spef eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_parasitics $spef
  }
  unset -nocomplain ::env(FLOW_SCAN_PATHS_TIMED)
  set ::clock_tree_built 1
  set sdc [dict get {func chubut_dm.sdc shift chubut_dm_shift.sdc} $mode]
  read_sdc $::env(TOP_DIR)/$sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  if {$spef ne "placement"} {
    read_parasitics $spef
  }
}

proc violators {check} {
  llength [find_timing_paths -path_delay $check -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max -1e-6]
}

# Clock pins of registers with a slew over the limit, each with its slew,
# worst first.
proc slow_clock_pins {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend found [list $pin $slew]
    }
  }
  lsort -real -decreasing -index 1 $found
}

proc figures {label mode corner} {
  set wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set whs  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set ths  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set pins [slow_clock_pins 0.0]
  lassign [lindex $pins 0] worst_pin worst_slew
  set over [llength [slow_clock_pins $::env(ECO_CLOCK_SLEW)]]
  format "%-7s %-6s %-8s %9.2f %10.2f %5d %9.2f %10.2f %5d %5d %5d %8.1f %5d" \
    $label $mode $corner $wns $tns [violators max] $whs $ths [violators min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $worst_slew $over
}

# Names, masters and places of the routed cells, so that the routing step
# can tell new, resized and moved cells from the rest.
proc cell_list {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Signal nets on the given cells, by name.
proc signal_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Cells that touch the given cells' outlines grown by one row height.
proc cells_around {block cells} {
  set reach [[[lindex [$block getRows] 0] getSite] getHeight]
  set areas {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit has one rule set, so every corner reads the same SPEF.
if {$step eq "extract"} {
  read_db $::env(ECO_INPUT)
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)

  set out [open $::env(OBJECTS_DIR)/routed_cells.tcl w]
  puts $out [list set routed_cells [cell_list [ord::get_db_block]]]
  close $out

  if {[file size $::env(ECO_REPORT)] == 0} {
    puts $report [format "%-7s %-6s %-8s %9s %10s %5s %9s %10s %5s %5s %5s %8s %5s" \
      stage mode corner "WNS ps" "TNS ps" ends "WHS ps" "THS ps" ends slew cap "clk ps" over]
  }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

if {$step eq "report"} {
  set corner $::env(CORNERS)
  read_views $corner
  read_db $::env(ECO_INPUT)
  constrain $::env(ECO_MODE) $::env(ECO_SPEF)
  puts $report [figures $::env(ECO_LABEL) $::env(ECO_MODE) $corner]
}

# ------------------------------------------------------------------------------
# Clock balance on extracted wires
# ------------------------------------------------------------------------------

# The partitions' registers are balanced to the mean of the hub registers at
# SS and FF together, from the extracted tree. Both corners share one session
# here, since only clk latencies are read and clk has no generated clock. A
# partition's registers stand at its clk pin's arrival plus the midpoint of
# the view's clock tree arcs, as in the clock report. Where a partition is
# off by more than ECO_BALANCE_MARGIN at either corner, delay buffers go in
# front of its clk pin, as many as leave the smaller worst offset of the two
# corners. The first buffer measures the step of each corner. The new nets
# carry no parasitics until they are routed, which reads about 1 ps early.
# Without ECO_OUTPUT the step only reports.
proc view_midpoint {corner} {
  set view [lindex $::env([string toupper $corner]_LIB_FILES) end]
  set file [open $view]
  set text [read $file]
  close $file
  set total 0.0
  foreach side {min max} {
    set pattern [format {pin\("clk"\).*?%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 987 "no ${side}_clock_tree_path on clk in $view"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

proc hub_means {} {
  set sums {}
  set counts {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      if {![string match u_hub.* [get_full_name $pin]]} continue
      dict for {corner time} $corners {
        dict incr counts $corner
        dict lappend sums $corner [expr {$time * 1e12}]
      }
    }
  }
  if {![dict size $counts]} {
    utl::error FLW 988 "no hub register is clocked by clk"
  }
  return [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [dict get $counts $corner]} }]
}

proc partition_offset {name hub inside} {
  sta::worst_slack_cmd max
  set pin [get_pins $name/clk]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  set result {}
  foreach corner {slow fast} {
    dict set result $corner [expr {[dict get $arrivals $corner] * 1e12 + [dict get $inside $corner] - [dict get $hub $corner]}]
  }
  return $result
}

proc worst_offset {offset} {
  return [expr {max(abs([dict get $offset slow]), abs([dict get $offset fast]))}]
}

# Returns the worst offset of the two corners.
proc report_balance {report label offsets} {
  set worst {}
  foreach corner {slow fast} {
    set values {}
    dict for {name offset} $offsets {
      lappend values [expr {abs([dict get $offset $corner])}]
    }
    dict set worst $corner [lindex [lsort -real $values] end]
  }
  dict for {name offset} $offsets {
    puts $report [format "balance %-8s %-12s slow %+6.1f ps  fast %+6.1f ps" $label $name \
      [dict get $offset slow] [dict get $offset fast]]
  }
  puts $report [format "balance %-8s worst    slow %6.1f ps  fast %6.1f ps" $label \
    [dict get $worst slow] [dict get $worst fast]]
  return [expr {max([dict get $worst slow], [dict get $worst fast])}]
}

# A delay buffer between the clk pin and its driver, beside the driver.
proc add_delay {name index} {
  set block  [ord::get_db_block]
  set driver [[[$block findITerm $name/clk] getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_clock_trim_$index -net_name ${name}_clock_trim_net_$index
}

if {$step eq "balance"} {
  set ::eco_corners {slow fast}
  define_corners {*}$::eco_corners
  foreach corner $::eco_corners {
    read_views $corner $corner
  }
  read_db $::env(ECO_INPUT)
  constrain func $::env(ECO_SPEF)
  set inside [dict create slow [view_midpoint slow] fast [view_midpoint fast]]
  set instances {}
  foreach inst [get_cells u_part_*] {
    if {[get_property $inst ref_name] eq "dm_partition"} {
      lappend instances [get_full_name $inst]
    }
  }
  set instances [lsort $instances]
  if {![llength $instances]} {
    utl::error FLW 989 "no partition instance found"
  }
  set hub [hub_means]
  set offsets {}
  foreach name $instances {
    dict set offsets $name [partition_offset $name $hub $inside]
  }
  set worst [report_balance $report $::env(ECO_LABEL) $offsets]

  # With ECO_BALANCE_LIMIT, the step judges the balance against the
  # specification's target and fails on a miss.
  if {[env_var_exists_and_non_empty ECO_BALANCE_LIMIT]} {
    set limit $::env(ECO_BALANCE_LIMIT)
    set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
    puts $report [format "balance %-8s %s: worst offset %.1f ps, limit %s ps" \
      $::env(ECO_LABEL) $verdict $worst $limit]
    if {$verdict eq "FAIL"} {
      close $report
      utl::error FLW 993 [format "clock balance %.1f ps is over the %s ps limit" $worst $limit]
    }
  }

  if {[env_var_exists_and_non_empty ECO_OUTPUT]} {
    set margin $::env(ECO_BALANCE_MARGIN)
    set added 0
    foreach name $instances {
      set before [dict get $offsets $name]
      if {[worst_offset $before] <= $margin} continue
      if {[dict get $before slow] > 0 && [dict get $before fast] > 0} {
        utl::warn FLW 990 "$name is clocked late at both corners, which a delay cannot mend"
        continue
      }
      add_delay $name 0
      set after [partition_offset $name $hub $inside]
      set step_slow [expr {[dict get $after slow] - [dict get $before slow]}]
      set step_fast [expr {[dict get $after fast] - [dict get $before fast]}]
      set best 0
      set best_worst [worst_offset $before]
      for {set count 1} {$count <= 8} {incr count} {
        set predicted [dict create slow [expr {[dict get $before slow] + $count * $step_slow}] \
                                   fast [expr {[dict get $before fast] + $count * $step_fast}]]
        if {[worst_offset $predicted] < $best_worst} {
          set best $count
          set best_worst [worst_offset $predicted]
        }
      }
      if {$best == 0} {
        # The first buffer made it worse: the pin goes back to its driver.
        set block  [ord::get_db_block]
        set buffer [[[[$block findITerm $name/clk] getNet] getFirstOutput] getInst]
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        [$block findITerm $name/clk] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        [$block findITerm $name/clk] connect $input
      }
      for {set index 1} {$index < $best} {incr index} {
        add_delay $name $index
      }
      incr added $best
      dict set offsets $name [partition_offset $name $hub $inside]
      puts $report [format "balance %-8s %-12s %d delay buffers, %.1f / %.1f ps a buffer (slow / fast)" \
        added $name $best $step_slow $step_fast]
    }
    report_balance $report estimate $offsets
    if {$added} {
      write_db $::env(ECO_OUTPUT)
    } else {
      puts $report "balance every partition within the margin, nothing added"
    }
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The partition's view gives its outputs the 30 fF load budget as
# max_capacitance. The timer here counts no violation at those pins, which
# sign-off does, so the loads are measured directly, and a net within 5% of
# the budget gets a buffer at the partition pin that takes over its loads.
proc view_budget {} {
  set view [lindex $::env(SLOW_LIB_FILES) end]
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {max_capacitance : ([0-9.eE+-]+);} $text -> budget]} {
    utl::error FLW 991 "no output load budget in $view"
  }
  return $budget
}

proc over_budget_pins {} {
  set limit [expr {0.95 * [view_budget]}]
  set scene [sta::cmd_scene]
  set found {}
  foreach pin [get_pins u_part_*/*] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set load [expr {[$net capacitance $scene max] * 1e15}]
    if {$load > $limit} {
      lappend found [list [get_full_name $pin] $load]
    }
  }
  return $found
}

proc buffer_partition_output {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
    }
  }
  lassign [$iterm getAvgXY] found x y
  set base [string map {/ _ [ _ ] _} $name]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${base}_budget -net_name ${base}_budget_net
}

# ECO_ACTIONS lists what this mode and corner repairs, in order: clock (clock
# pin slew, at typical), design (slew and capacitance), setup, hold. An
# action runs only on a miss of the sign-off bar, so that a clean database
# comes through unchanged, and then repairs to a margin. Repairs only add
# and resize cells, so that the routing step can find every net that changed
# from the cells.
if {$step eq "repair"} {
  set corner $::env(CORNERS)
  set mode   $::env(ECO_MODE)
  read_views $corner
  read_db $::env(ECO_INPUT)
  constrain $mode $::env(ECO_SPEF)
  set_dont_use $::env(DONT_USE_CELLS)

  # The resizer sizes its repeaters from the platform's wire figures. Those
  # do not replace the extracted nets.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set block [ord::get_db_block]

  foreach action $::env(ECO_ACTIONS) {
    set cells_before [llength [$block getInsts]]
    switch $action {
      clock {
        set miss [llength [slow_clock_pins $::env(ECO_CLOCK_SLEW)]]
      }
      design {
        set over_budget [over_budget_pins]
        set miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                        [llength $over_budget]}]
      }
      setup {
        set miss [expr {[sta::worst_slack_cmd max] < 0.0}]
      }
      hold {
        set miss [expr {[sta::worst_slack_cmd min] < 0.0}]
      }
      default {
        utl::error FLW 983 "unknown ECO action $action"
      }
    }
    if {!$miss} {
      puts $report [format "repair  %-6s %-8s %-6s met, nothing repaired" $mode $corner $action]
      continue
    }

    switch $action {
      clock {
        # A clock pin far from its driver is given a repeater halfway along
        # the wire, of the driver's own cell where that is a buffer and of
        # the flow's clock repeater otherwise. New nets carry no parasitics
        # until they are routed, so every pin over 90% of the limit is
        # repaired.
        set index 0
        foreach item [slow_clock_pins [expr {0.9 * $::env(ECO_CLOCK_SLEW)}]] {
          lassign $item pin slew
          set net    [get_nets -of_objects $pin]
          set driver [get_pins -of_objects $net -filter "direction == output"]
          if {[llength $driver] != 1} {
            utl::error FLW 982 "[get_full_name $pin] has no single driver to repeat"
          }
          set source [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          set sink   [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set cell   [[$source getMaster] getName]
          if {![string match BUF* $cell]} {
            set cell BUFx6f_ASAP7_75t_L
          }
          lassign [$source getLocation] x0 y0
          lassign [$sink getLocation] x1 y1
          set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
          set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
          log_cmd insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list $x $y] -buffer_name eco_clock_$index -net_name eco_clock_net_$index
          puts $report [format "repair  %-6s %-8s clock  %s at %.1f ps, %s repeater at (%.1f, %.1f)" \
            $mode $corner [get_full_name $pin] $slew $cell $x $y]
          incr index
        }
      }
      design {
        log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
        foreach item $over_budget {
          lassign $item pin load
          buffer_partition_output $pin
          puts $report [format "repair  %-6s %-8s design %s drives %.2f fF, buffered at the pin" \
            $mode $corner $pin $load]
        }
      }
      setup {
        log_cmd repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning \
          -skip_buffer_removal -verbose
      }
      hold {
        # 5 ps is kept for the new wires and for neighbours that the router
        # moves.
        log_cmd repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning \
          -skip_buffer_removal -verbose
      }
    }
    puts $report [format "repair  %-6s %-8s %-6s %d cells added" $mode $corner $action \
      [expr {[llength [$block getInsts]] - $cells_before}]]
  }

  write_db $::env(ECO_OUTPUT)
}

# ------------------------------------------------------------------------------
# Legalisation and routing
# ------------------------------------------------------------------------------

if {$step eq "route"} {
  read_db $::env(ECO_INPUT)
  source $::env(OBJECTS_DIR)/routed_cells.tcl
  set block [ord::get_db_block]

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] ||
        [lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  foreach name [dict keys $routed_cells] {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 984 "$name was removed by the repair, which the routing step does not handle"
    }
  }

  # Nothing changed: the routed database stands, and make copies it.
  if {![llength $changed]} {
    puts $report "route   no cell was added or resized, so the routed database is kept as it is"
    close $report
    exit
  }

  # Legalise only what changed
  remove_fillers
  if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net on a new, resized or moved cell loses its wires and is routed
  # again. Locked cells stay, but any other cell that the legaliser moved
  # counts as changed. The incremental global router follows only the edits
  # of its own session, and left the repair sessions' new nets without
  # guides, so these nets are named to the global router instead, which
  # leaves the guides of all other nets as they are.
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst in $changed} continue
    if {![dict exists $routed_cells $name]} continue
    lassign [dict get $routed_cells $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend changed $inst
      incr moved
    }
  }
  set nets [signal_nets $changed]
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  log_cmd global_route -verbose
  dict for {name net} $nets {
    if {![llength [$net getGuides]]} {
      utl::error FLW 986 "$name got no global route"
    }
  }
  puts $report [format "route   %d cells added or resized, %d moved, %d nets routed again" \
    [expr {[llength $changed] - $moved}] $moved [dict size $nets]]

  # DRT-1231 stops the router on a pin without an access point, on a net
  # that the ECO did not touch, next to a new cell. The nets of the cells
  # around the changed ones then lose their wires too, and the router runs
  # again.
  set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  if {[catch {log_cmd detailed_route {*}$drt_args} message]} {
    if {$message ne "DRT-1231"} {
      error $message
    }
    set around [signal_nets [cells_around $block $changed]]
    dict for {name net} $around {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $report [format "route   DRT-1231, %d nets around the changed cells routed again" [dict size $around]]
    log_cmd detailed_route {*}$drt_args
  }
  if {![design_is_routed -verbose]} {
    utl::error FLW 985 "the ECO left nets unrouted"
  }
  puts $report [format "route   %d routing violations after detailed routing" [drt::detailed_route_num_drvs]]

  # ASAP7's technology LEF has no antenna rules, so this reads 0 unless the
  # LEF changes.
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(ECO_OUTPUT)
}

close $report
