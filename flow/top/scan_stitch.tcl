# ==============================================================================
# scan_stitch.tcl : top-level scan chains through the partitions
# ==============================================================================

# Chain i starts at scan_in[i], which feeds chain c = i % 2 of partition
# p = i / 2 as in the RTL, goes on from that chain's scan_out through a
# segment of spine flops and ends at scan_out[i]. Partitions are numbered
# w1, e1, w2, e2, w3, e3, w4, e4. A gate holds each scan_out low while
# scan_en is low, as the RTL ties it.
set block [ord::get_db_block]
set partitions {u_part_w1 u_part_e1 u_part_w2 u_part_e2 u_part_w3 u_part_e3 u_part_w4 u_part_e4}
set chain_count 16

proc location {object} {
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Repair or placement may have buffered the tied scan_out ports and the wire
# from scan_in to a partition. Those buffers and tie cells are removed here,
# so that each chain is wired afresh and buffered again by repair.
proc strip_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set buffer [$driver getInst]
    set input  [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < $chain_count} {incr i} {
  set partition [$block findInst [lindex $partitions [expr {$i / 2}]]]
  set c [expr {$i % 2}]
  set part_in  [$partition findITerm "scan_in\[$c\]"]
  set part_out [$partition findITerm "scan_out\[$c\]"]
  set port_in  [$block findBTerm "scan_in\[$i\]"]
  set port_out [$block findBTerm "scan_out\[$i\]"]

  set net [$part_in getNet]
  if {$net ne "NULL"} {
    set net [strip_buffers $net]
  }
  set source [$port_in getNet]
  if {$source eq "NULL" || $net ne $source} {
    utl::error FLW 951 "scan_in\[$i\] does not reach [$partition getName]/scan_in\[$c\]"
  }

  # Every port keeps a buffer of its own beside it, and repair buffers the
  # wire from there to the partition.
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$i"]
  [$buffer findITerm A] connect $source
  set in_net [odb::dbNet_create $block "scan_in_net_$i"]
  [$buffer findITerm Y] connect $in_net
  $part_in disconnect
  $part_in connect $in_net
  lassign [bterm_location $port_in] port_x port_y
  $buffer setLocation [expr {$port_x + [ord::microns_to_dbu 1.0]}] $port_y
  $buffer setPlacementStatus PLACED

  # The tie cell that held scan_out low goes once its last port is taken.
  set tied [$port_out getNet]
  if {$tied ne "NULL"} {
    set tied [strip_buffers $tied]
    $port_out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[driver_of $tied] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
  }

  dict set chains $i [dict create part_out $part_out port_out $port_out]
}

# ------------------------------------------------------------------------------
# Spine segments
# ------------------------------------------------------------------------------

# Spine scan flops are split into four bands by y, one for each partition row,
# and each band into a west and an east half, whose two chains take the
# northern and southern half of it. The reset synchronizer flops are no scan
# flops and stay out.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[location [$inst findITerm CLK]]]
}
set flops [lsort -integer -decreasing -index 2 $flops]
set flop_count [llength $flops]
utl::info FLW 952 "$flop_count spine scan flops on $chain_count chains"

proc slice {items part parts} {
  set count [llength $items]
  set first [expr {$part * $count / $parts}]
  set last  [expr {($part + 1) * $count / $parts - 1}]
  return [lrange $items $first $last]
}

for {set row 0} {$row < 4} {incr row} {
  set band [lsort -integer -index 1 [slice $flops $row 4]]
  foreach side {0 1} {
    set half [lsort -integer -decreasing -index 2 [slice $band $side 2]]
    foreach c {0 1} {
      set i [expr {4 * $row + 2 * $side + $c}]
      dict set chains $i flops [slice $half $c 2]
    }
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Each segment is ordered by a nearest-neighbour walk from the partition's
# scan_out pin. Every flop shifts from the QN of the one before, so the chain
# inverts at each flop.
proc connect_input {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set scan_enable   [[$block findBTerm scan_en] getNet]
set gate_master   [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

dict for {i chain} $chains {
  set part_out [dict get $chain part_out]
  set net [odb::dbNet_create $block "scan_chain_$i\_part"]
  $part_out connect $net
  set remaining [dict get $chain flops]
  lassign [location $part_out] x y
  set length 0
  while {[llength $remaining]} {
    set best -1
    set best_distance 0
    set index 0
    foreach flop $remaining {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] inst x y
    set remaining [lreplace $remaining $best $best]
    connect_input [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    incr length
  }

  set port_out [dict get $chain port_out]
  lassign [bterm_location $port_out] port_x port_y
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$i"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$i"]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$i"]
  [$buffer findITerm A] connect $gated
  set out_net [odb::dbNet_create $block "scan_out_net_$i"]
  [$buffer findITerm Y] connect $out_net
  $port_out connect $out_net
  foreach {inst offset} [list $gate 2.0 $buffer 1.0] {
    $inst setLocation [expr {$port_x + [ord::microns_to_dbu $offset]}] $port_y
    $inst setPlacementStatus PLACED
  }

  utl::info FLW 953 "chain $i: [[$part_out getInst] getName]/[[$part_out getMTerm] getName], then $length spine flops"
}

global_connect
