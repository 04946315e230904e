# ==============================================================================
# eco.tcl : hold repair of the routed partition on extracted wires
# ==============================================================================

# One mode and one corner a session, as sign-off times them. ECO_STEP is
# report or repair. Extraction and the routing of the changed cells are the
# steps of the top's ECO (flow/top/eco.tcl), which read and write only the
# database, the SPEF and the list of routed cells.
#
# The flow repairs hold after global routing with both corners in one
# session and estimated wires. On the partition of release 1.2, sign-off then
# read +3.8 ps at FF, inside the dematchers' walk registers, where the flow's
# repair had aimed at its 10 ps margin. This step buffers every endpoint
# whose hold slack on the extracted wires lies below ECO_HOLD_MARGIN, so that
# the 5 ps kept inside the partition for flat timing survives the router.
source $::env(SCRIPTS_DIR)/util.tcl

# The script is sourced inside a procedure, and the flow's read_liberty.tcl
# unsets its variable corner, so mode and corner are read from the
# environment where they are used.
set step   $::env(ECO_STEP)
set report [open $::env(ECO_REPORT) a]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)

# The SDC is read after the SPEF, since port budgets count from the clock
# arrivals on the extracted tree, and the SPEF is read again after it because
# the timer keeps the nets' reduced models from then.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set sdc [dict get {func dm_partition.sdc shift dm_partition_shift.sdc} $::env(ECO_MODE)]
read_sdc $::env(PART_DIR)/$sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# Endpoints below the given hold slack in ps, the SDC's unit.
proc hold_ends {below} {
  llength [find_timing_paths -path_delay min -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $below]
}

proc figures {label} {
  format "%-7s %-6s %-5s setup %8.2f ps, hold %7.2f ps, %4d hold ends below 5 ps, %4d below %s ps" \
    $label $::env(ECO_MODE) $::env(CORNERS) [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [hold_ends 5] \
    [hold_ends $::env(ECO_HOLD_MARGIN)] $::env(ECO_HOLD_MARGIN)
}

if {$step eq "report"} {
  puts $report [figures $::env(ECO_LABEL)]
} elseif {$step eq "repair"} {
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  puts $report [figures before]
  set_dont_use $::env(DONT_USE_CELLS)
  if {[hold_ends $::env(ECO_HOLD_MARGIN)]} {
    log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal -verbose
  }
  puts $report [figures repaired]
  puts $report [format "repair  %-6s %-5s %d cells added" $::env(ECO_MODE) $::env(CORNERS) \
    [expr {[llength [$block getInsts]] - $cells_before}]]
  write_db $::env(ECO_OUTPUT)
} else {
  utl::error FLW 987 "unknown partition ECO step $step"
}

close $report
