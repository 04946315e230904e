# ==============================================================================
# pins.tcl : top-level pins on their planned edges
# ==============================================================================

# Sourced after the partitions are placed, because the pins line up with the
# spine, the keep-out gap and the AXI channel.
set block [ord::get_db_block]
set ::die [$block getDieArea]

proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set ::port_bits {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
  dict lappend ::port_bits $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
}

# Pins of a list of ports follow each other along an edge, west to east or
# south to north, the bits of a bus in descending order. They stand a given
# number of tracks apart, centred on a point. M4 and M5 share the track
# pitch and offset.
proc place_edge {edge centre layer tracks ports} {
  set pitch  0.048
  set offset 0.012

  set pins {}
  foreach port $ports {
    if {![dict exists $::port_bits $port]} {
      utl::error FLW 941 "port $port is not in the design"
    }
    foreach bit [lsort -integer -index 0 -decreasing [dict get $::port_bits $port]] {
      lappend pins [lindex $bit 1]
    }
  }

  set step     [expr {$tracks * $pitch}]
  set first    [expr {round(($centre - ([llength $pins] - 1) * $step / 2 - $offset) / $pitch) * $pitch + $offset}]
  set position $first
  foreach pin $pins {
    switch $edge {
      north { set location [list $position [um [$::die yMax]]]; set size {0.024 0.24} }
      south { set location [list $position [um [$::die yMin]]]; set size {0.024 0.24} }
      east  { set location [list [um [$::die xMax]] $position]; set size {0.24 0.024} }
      west  { set location [list [um [$::die xMin]] $position]; set size {0.24 0.024} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  utl::info FLW 942 [format "%d pins on the %s edge from %.3f to %.3f um" \
    [llength $pins] $edge $first [expr {$position - $step}]]
}

# ------------------------------------------------------------------------------
# North and south ends of the spine
# ------------------------------------------------------------------------------

set spine_west [um [[box_of u_part_w1] xMax]]
set spine_east [um [[box_of u_part_e1] xMin]]
set spine_mid  [expr {($spine_west + $spine_east) / 2}]

place_edge north $spine_mid M5 4 {pl_in_valid pl_in_ready pl_in_data pl_out_valid pl_out_ready pl_out_data}
place_edge south $spine_mid M5 4 {amp_in_valid amp_in_ready amp_in_data amp_out_valid amp_out_ready amp_out_data}

# ------------------------------------------------------------------------------
# AXI in the channel between e2 and e3
# ------------------------------------------------------------------------------

set axi_mid [expr {([um [[box_of u_part_e2] yMin]] + [um [[box_of u_part_e3] yMax]]) / 2}]

place_edge east $axi_mid M4 2 {
  s_axi_rresp s_axi_rdata s_axi_rready s_axi_rvalid
  s_axi_araddr s_axi_arready s_axi_arvalid
  s_axi_bresp s_axi_bready s_axi_bvalid
  s_axi_wstrb s_axi_wdata s_axi_wready s_axi_wvalid
  s_axi_awaddr s_axi_awready s_axi_awvalid
}

# ------------------------------------------------------------------------------
# Clock, resets and scan in the keep-out gap
# ------------------------------------------------------------------------------

# The clock enters beside the hub at mid-height, where the west column opens
# around the keep-out.
set gap_mid [expr {([um [[box_of u_part_w2] yMin]] + [um [[box_of u_part_w3] yMax]]) / 2}]

place_edge west $gap_mid M4 4 {
  scan_out axi_rst_n axi_clk_en clk core_rst_n test_mode scan_en scan_in
}
