# ==============================================================================
# post_cts.tcl : bank clock gates on the tree, then timing repair
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Bank clock gates
# ------------------------------------------------------------------------------

# Each gate gets a BUFx6f of its own beside it, fed from the tree two levels
# above the leaf buffer nearest to it. The bank clock then reaches the SRAM
# before the clock of the flops that launch into it, so that most of the
# 50 ps SRAM hold time is met by clock arrival instead of delay buffers on
# every address and data pin.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  utl::error FLW 951 "no leaf buffers of the clock tree"
}

set feed_levels  2
set feed_master  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach entry $::bank_gates {
  lassign $entry name root_net
  set gate [$block findInst $name]
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set here [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $leaf
    }
  }

  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $feed_levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  # Stacked on the gate, the buffer's pins sat so close to the gate's that
  # two of the sixteen pairs broke V1.S.2, so it goes beside the gate.
  set buffer [odb::dbInst_create $block $feed_master ${name}_clkbuf]
  $buffer setLocation [expr {[[$gate getBBox] xMax] + [ord::microns_to_dbu 0.216]}] $gate_y
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block ${name}_clk]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $gate_net
  [$gate findITerm CLK] connect $gate_net
  utl::info FLW 952 [format "%s on %s, %.1f um from %s" $name [$feed getName] \
                       [ord::dbu_to_microns $distance] [$nearest getName]]
}

# ------------------------------------------------------------------------------
# Input port registers
# ------------------------------------------------------------------------------

# The tree builder clocked the registers behind the input ports 22 to 28 ps
# after the mean arrival at FF, and each input bit then took two hold
# buffers in every partition. Those registers move to buffers of their own,
# fed one level above their leaf buffer, so that they are clocked about one
# tree level earlier.
proc driven_from_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set port_registers [dict create]
foreach inst [$block getInsts] {
  if {![string match u_port.* [$inst getName]]} continue
  set data [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL"} continue
  if {![driven_from_port [$data getNet]]} continue
  set leaf [[[$clock getNet] getFirstOutput] getInst]
  dict lappend port_registers [$leaf getName] $inst
}

set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set moved 0
dict for {leaf_name registers} $port_registers {
  set leaf [$block findInst $leaf_name]
  set feed [[$leaf findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set feed [[[$driver getInst] findITerm A] getNet]

  set x 0
  set y 0
  foreach inst $registers {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $registers]
  set buffer [odb::dbInst_create $block $leaf_master ${leaf_name}_ports]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block ${leaf_name}_ports_clk]
  $port_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $port_net
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $port_net
  }
  incr moved $count
}
utl::info FLW 953 "$moved input port registers on [dict size $port_registers] early leaf buffers"

# ------------------------------------------------------------------------------
# Feeds of the early leaf buffers
# ------------------------------------------------------------------------------

# The early leaf buffers stand along the west edge, and in release 1.2 one
# tree buffer fed 13 of them and two tree buffers, up to 42 um away. The
# farthest input, clkbuf_leaf_13_clk_ports/A, switched in 59.9 ps at FF, and
# in 60.1 ps once the hold ECO had routed again around it, against the 60 ps
# limit. A feed of more than split_above early leaf buffers is therefore
# split: the half farther from its driver moves to a copy of the driver, fed
# from the driver's own input net and placed at the centre of that half, so
# that no wire of the feed carries more than half the early leaf buffers and
# the registers stay at the same tree level.
set split_above 6
set feeds [dict create]
foreach leaf_name [dict keys $port_registers] {
  set buffer [$block findInst ${leaf_name}_ports]
  if {$buffer eq "NULL"} continue
  dict lappend feeds [[[$buffer findITerm A] getNet] getName] $buffer
}
set split 0
dict for {feed_name buffers} $feeds {
  if {[llength $buffers] <= $split_above} continue
  set feed   [$block findNet $feed_name]
  set driver [[$feed getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set by_distance {}
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $buffer]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {[llength $buffers] / 2 - 1}]]
  set x 0
  set y 0
  foreach item $far {
    lassign [[lindex $item 1] getLocation] item_x item_y
    incr x $item_x
    incr y $item_y
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block ${feed_name}_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach item $far {
    set pin [[lindex $item 1] findITerm A]
    $pin disconnect
    $pin connect $copy_net
  }
  utl::info FLW 954 [format "%s: %d of %d early leaf buffers moved to %s" $feed_name \
                       [llength $far] [llength $buffers] [$copy getName]]
  incr split
}
if {!$split} {
  utl::warn FLW 955 "no feed of more than $split_above early leaf buffers was found to split"
}

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

source $::env(PART_DIR)/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The tree builder leaves nets of up to 127 um, and a gate's feed can reach
# far, so long clock nets get repeaters for the 60 ps clock slew.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

# ------------------------------------------------------------------------------
# Clock port buffer
# ------------------------------------------------------------------------------

# The clock pin gets a buffer beside it, as every other port has
# (port_cells.tcl), so that the view's clock pin lumps no wire.
set clock_port  [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clock_net   [$clock_port getNet]
set clock_box   [$clock_port getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clk_port_buffer]
set port_net    [odb::dbNet_create $block clk_port_buffered]
$port_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $port_net
}
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $port_net
$port_buffer setLocation [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 0.5]}] \
  [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
$port_buffer setPlacementStatus PLACED
$clock_net setDoNotTouch 1
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
