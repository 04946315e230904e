# ==============================================================================
# scan_stitch.tcl : scan chains ordered by location
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

proc to_um {value} {
  return [ord::dbu_to_microns $value]
}

proc net_of {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Ports and cells
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_L]

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set box [$bterm getBBox]
    lappend chains [list $index [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
if {![llength $chains]} {
  utl::error FLW 930 "no scan_in ports"
}

# Chains are numbered from south to north in the order of their scan_in pins,
# so chain bands and pins do not cross.
set chains [lsort -real -index 1 $chains]
set chain_count [llength $chains]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Flops with an asynchronous reset are the first stages of the reset
# synchronizers. They are no scan flops, and no chain may end on one.
set flops {}
set synchronizer_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ASYNC|DFFASR)} $master]} {
    lappend synchronizer_stages [$inst getName]
    continue
  }
  if {![string match SDFH* $master]} continue
  set box [$inst getBBox]
  lappend flops [list [$inst getName] \
                      [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 931 "$flop_count scan flops for $chain_count chains"
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Each chain takes an equal band of the flops sorted by y. It runs east
# through the half of its band away from the pins and comes back west through
# the half next to them, in columns of alternating direction.
set column_width 1.08
set by_y [lsort -real -index 2 $flops]
set orders {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set band [lrange $by_y $first [expr {$first + $size - 1}]]
  incr first $size

  set pin_y [lindex $chains $chain 1]
  set middle [expr {$size / 2}]
  set low_half  [lrange $band 0 [expr {$middle - 1}]]
  set high_half [lrange $band $middle end]
  set band_centre [lindex $band $middle 2]
  if {$pin_y < $band_centre} {
    set outward $high_half
    set inward  $low_half
  } else {
    set outward $low_half
    set inward  $high_half
  }

  set order {}
  foreach {half direction} [list $outward 1 $inward -1] {
    set keyed {}
    foreach flop $half {
      set column [expr {int(floor([lindex $flop 1] / $column_width))}]
      set along  [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
      lappend keyed [list [expr {$direction * $column}] $along [lindex $flop 0] [lindex $flop 1] [lindex $flop 2]]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    foreach flop $keyed {
      lappend order [lrange $flop 2 4]
    }
  }
  lappend orders $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set core_left [to_um [[$block getCoreArea] xMin]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index  [lindex $chains $chain 0]
  set pin_y  [lindex $chains $chain 1]
  set order  [lindex $orders $chain]

  set last [lindex $order end 0]
  if {$last in $synchronizer_stages} {
    utl::error FLW 932 "chain $index ends on synchronizer stage $last"
  }

  # The input gets a buffer at its pin, as buffer_ports would have given it
  # had the port been loaded at that stage.
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm Y] connect $previous
  place_beside $in_buffer [expr {$core_left + 1.0}] $pin_y

  set length 0.0
  set last_x [expr {$core_left}]
  set last_y $pin_y
  foreach flop $order {
    lassign $flop name x y
    set inst [$block findInst $name]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [net_of $block $inst QN]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  set length [expr {$length + abs($last_x - $core_left) + abs($last_y - $pin_y)}]

  # The chain output is held at 0 while scan_en is low, as the RTL ties it,
  # so functional mode sees the port that the RTL has.
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } else {
      utl::error FLW 933 "scan_out\[$index\] is driven by [$driver getName]"
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm Y] connect $out_net
  place_beside $gate [expr {$core_left + 2.0}] $pin_y
  place_beside $out_buffer [expr {$core_left + 1.0}] $pin_y

  utl::info FLW 934 [format "chain %d: %d flops, %.0f um from scan_in\[%d\] to scan_out\[%d\], ends on %s" \
                       $index [llength $order] $length $index $index $last]
}

utl::info FLW 935 "$flop_count scan flops in $chain_count chains, [llength $synchronizer_stages] synchronizer flops left out"

global_connect
