# ==============================================================================
# reset_valids.tcl : delay from axi_rst_n to s_axi_bvalid and s_axi_rvalid
# ==============================================================================

# In func, axi_rst_n clears s_axi_bvalid and s_axi_rvalid through the
# asynchronous clear of the AXI synchronizer's registers, an arc that the
# timer does not follow by default, so neither sign-off nor the views give
# that path a delay (integration notes, Section 6.3). With RESET_CLEAR_ARCS
# at 0 the report counts the paths from the reset to the two ports that the
# timer follows as sign-off runs it, which must be none. With 1 the timer's
# preset and clear arcs are turned on before the design is read, and the
# report prints the latest arrival of the path at each port, counted from
# the reset pin's arrival. The SDC drops every hold check from the resets,
# so there is no earliest path. It is a measurement with no limit.

set clear_arcs $::env(RESET_CLEAR_ARCS)
if {$clear_arcs} {
  sta::set_preset_clr_arcs_enabled 1
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RESET_STAGE).odb $::env(RESET_STAGE).sdc

# The SDC is read as sign-off reads it, with test_mode and scan_en held at 0.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_PATHS_TIMED)
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(RESET_STAGE).spef
if {![file exists $spef]} {
  utl::error FLW 995 "no SPEF at $spef"
}
read_spef $spef

set corner $::env(CORNERS)
set report [open $::env(RESET_REPORT) w]
set valids [get_ports {s_axi_bvalid s_axi_rvalid}]
set label  [expr {$clear_arcs ? "clear arcs followed" : "clear arcs not followed, as in sign-off"}]
puts $report "== axi_rst_n to the AXI valids at $corner, $::env(RESET_STAGE), extracted wires, $label"

if {!$clear_arcs} {
  set seen [llength [find_timing_paths -from [get_ports axi_rst_n] -to $valids -path_delay max \
                       -unconstrained -group_path_count 10]]
  puts $report "paths from axi_rst_n to the two ports: $seen"
  puts $report "FIGURE reset_to_valid_paths_signoff_$corner $seen"
  close $report
  exit
}

foreach port {s_axi_bvalid s_axi_rvalid} {
  set ends [find_timing_paths -from [get_ports axi_rst_n] -to [get_ports $port] \
              -path_delay max -unconstrained -group_path_count 1]
  if {![llength $ends]} {
    close $report
    utl::error FLW 996 "no path from axi_rst_n to $port with clear arcs followed"
  }
  set points [get_property [lindex $ends 0] points]
  set start  [expr {[get_property [lindex $points 0] arrival]}]
  set end    [expr {[get_property [lindex $points end] arrival]}]
  puts $report [format "%-13s latest %7.1f ps over %d path points" $port [expr {$end - $start}] [llength $points]]
  puts $report [format "FIGURE reset_to_%s_%s_ps %.1f" $port $corner [expr {$end - $start}]]
}
report_checks -from [get_ports axi_rst_n] -to $valids -path_delay max -unconstrained \
  -format full -fields {fanout cap slew} > $::env(RESET_REPORT).paths
close $report
