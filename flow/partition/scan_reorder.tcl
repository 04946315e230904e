# ==============================================================================
# scan_reorder.tcl : scan chains regrouped by clock leaf after the tree
# ==============================================================================

# The chains were ordered by location before the tree, so that neighbours
# often sit on different leaf buffers, and each such step from an early to a
# late clock needs hold buffers on its SI pin. Each chain keeps its flops but
# takes them leaf by leaf, in the order in which its leaves first appear.
set block [ord::get_db_block]

proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_sink [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

proc end_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match scan_out_gate_* [$inst getName]]} { return $iterm }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [end_gate [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

set steps_before 0
set steps_after  0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set start [$block findNet "scan_in_buffered_$index"]
  if {$start eq "NULL"} {
    utl::error FLW 960 "chain $index has no buffered input net"
  }

  # Walk
  set flops {}
  set net $start
  while {1} {
    set sink [scan_sink $net]
    if {$sink eq "NULL"} break
    set inst [$sink getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set gate_pin [end_gate $net]
  if {$gate_pin eq "NULL" || [llength $flops] < 2} {
    utl::error FLW 961 "chain $index: walk ended after [llength $flops] flops without its output gate"
  }

  # Regroup
  set leaves {}
  set members [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} { lappend leaves $leaf }
    dict lappend members $leaf $inst
  }
  set order {}
  foreach leaf $leaves {
    lappend order {*}[dict get $members $leaf]
  }
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous_leaf} { incr steps_before }
    set previous_leaf $leaf
  }
  incr steps_after [llength $leaves]

  # Stitch
  set previous $start
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $gate_pin disconnect
  $gate_pin connect $previous
}

# Buffers that served the old order drive nothing now.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
utl::info FLW 962 "scan chains: $steps_before leaf changes before, $steps_after after, $removed idle buffers removed"
