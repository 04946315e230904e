# ==============================================================================
# pins.tcl : partition pins on the spine-facing edge
# ==============================================================================

# Every signal pin is on the west edge, grouped by stream from north to south.
# The clock and scan pins sit at mid-height, in line with the channel between
# the upper and lower banks.
set pin_order {
  idx_valid idx_engine idx_data idx_rptr
  seq_grant seq_grant_engine seq_valid seq_data seq_wptr
  cfg_root cfg_weight cfg_count
  rst_n scan_en test_mode scan_in clk scan_out
  tbl_valid tbl_addr tbl_data
  stat_busy stat_error
  dseq_valid dseq_engine dseq_data dseq_rptr
  didx_grant didx_grant_engine didx_valid didx_data didx_wptr
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Pin list
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
  dict lappend bits $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
}

set pins {}
foreach base $pin_order {
  if {![dict exists $bits $base]} {
    utl::error FLW 911 "port $base is not in the design"
  }
  foreach bit [lsort -integer -index 0 -decreasing [dict get $bits $base]] {
    lappend pins [lindex $bit 1]
  }
  dict unset bits $base
}
if {[dict size $bits]} {
  utl::error FLW 912 "ports without a place in the pin order: [dict keys $bits]"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Pins stand five M4 tracks apart, centred on the edge.
set track_offset 0.012
set track_pitch  0.048
set pin_pitch    [expr {5 * $track_pitch}]
set die_height   [ord::dbu_to_microns [[$block getDieArea] dy]]
set span         [expr {([llength $pins] - 1) * $pin_pitch}]
set top_track    [expr {round(($die_height + $span) / 2 / $track_pitch)}]
set y            [expr {$track_offset + $top_track * $track_pitch}]

foreach pin $pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y - $pin_pitch}]
}

utl::info FLW 913 [format "%d pins on the west edge over %.2f um" [llength $pins] $span]
