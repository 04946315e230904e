# ==============================================================================
# clock_balance.tcl : partition clock pins delayed to the hub registers
# ==============================================================================

# The partitions come off the clock net before the tree is built, and each
# clk pin is fed here from the trunk ahead of the register tree. Where the
# latest partition is then clocked late against the mean of the hub
# registers, buffers go in front of the register tree's root until it is
# within the margin at the slow corner. A partition that is early gets
# buffers in front of its clk pin, and so does the AXI clock gate until the
# AXI registers meet the hub registers, since every AXI register talks to
# the core domain.
# Inserted buffers and their nets get different names: insert_buffer numbers
# both from one counter, and a SPEF node of a net that shares its name with
# an instance reads as a pin of that instance, which drops its parasitics.
set margin_ps   10.0

# Offsets read here on estimated wires came out 16 ps (slow) and 23 ps
# (fast) lower than on the extracted wires of the routed top
# (top_route_second), so the partitions are balanced to 20 ps early.
set target_ps   -20.0
set buffer_cell BUFx2_ASAP7_75t_L
set root_cell   BUFx24_ASAP7_75t_L
set max_buffers 24

proc view_midpoint {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set total 0.0
  foreach side {min max} {
    set pattern [format {pin\("clk"\).*?%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 981 "no ${side}_clock_tree_path on clk in $view"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

set inside [dict create \
  slow [view_midpoint $::env(BLOCK_SLOW_VIEWS)] \
  fast [view_midpoint $::env(BLOCK_FAST_VIEWS)]]

# Mean latency of the hub or of the AXI registers, in ps, for each corner.
proc hub_means {{clock_name clk} {pattern u_hub.*}} {
  set sums {}
  set counts {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne $clock_name} continue
    dict for {pin corners} $pins {
      if {![string match $pattern [get_full_name $pin]]} continue
      dict for {corner time} $corners {
        dict incr counts $corner
        dict lappend sums $corner [expr {$time * 1e12}]
      }
    }
  }
  return [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [dict get $counts $corner]} }]
}

# Offset of a partition's registers from the hub mean, in ps, per corner.
proc offsets {name hub inside} {
  sta::worst_slack_cmd max
  set pin [get_pins $name/clk]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
  set result {}
  dict for {corner time} $arrivals {
    dict set result $corner [expr {$time * 1e12 + [dict get $inside $corner] - [dict get $hub $corner]}]
  }
  return $result
}

proc report_offsets {label name offsets} {
  set text {}
  dict for {corner value} $offsets { lappend text [format "%s %+.1f ps" $corner $value] }
  utl::info FLW 982 "$label $name: [join $text {, }]"
}

# ------------------------------------------------------------------------------
# Wire figures
# ------------------------------------------------------------------------------

# The tree is built with M5 figures, but its routed leaf nets run on lower
# layers as well. The platform's figures gave the offsets that one-corner
# reports and global routing later read, the M5 figures 40 ps less, so the
# balance is measured with the platform's.
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register tree root and partition clock pins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set root_net [$block findNet clk_regs]
if {$root_net eq "NULL"} {
  utl::error FLW 990 "the tree has no register root net clk_regs"
}
set root [[$root_net getFirstOutput] getInst]
set trunk_net [[$root findITerm A] getNet]
lassign [[$root findITerm A] getAvgXY] found root_x root_y
set root_at [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]

# The partition clock is a small H-tree of its own, fed from the trunk ahead
# of the register tree: one centre buffer on the spine, a tap on the spine
# between rows 1 and 2 and another between rows 3 and 4, and a branch from
# each tap to the clk pins of its four partitions. Every wire is repeated at
# most 40 um apart. A single driver on the 190 um to the first row had put
# 150 ps of wire delay between the rows, and balancing that with delay cells
# left the slow and fast corners 40 ps apart.
set ::repeater_cell  BUFx6f_ASAP7_75t_L
set ::repeater_pitch 40.0

proc point_on_path {from corner to distance} {
  lassign $from x0 y0
  lassign $corner x1 y1
  lassign $to x2 y2
  set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance <= $first} {
    set t [expr {$first > 0 ? $distance / $first : 0.0}]
    return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
  }
  set second [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set t [expr {$second > 0 ? ($distance - $first) / $second : 0.0}]
  return [list [expr {$x1 + $t * ($x2 - $x1)}] [expr {$y1 + $t * ($y2 - $y1)}]]
}

# Repeaters from the loads at `to` back to `from`, across first and then
# along the spine, the first one beside the loads. Returns the input pin of
# the one nearest to `from`.
proc repeat_path {loads from to name} {
  set block  [ord::get_db_block]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set stages [expr {max(1, int(ceil($length / $::repeater_pitch)))}]
  set turn   [list [lindex $from 0] [lindex $to 1]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set at [point_on_path $to $turn $from [expr {$length * $stage / $stages}]]
    insert_buffer -buffer_cell $::repeater_cell -load_pins $loads -location $at \
      -buffer_name ${name}_clock_feed -net_name ${name}_clock_feed_net
    set driver [[[$block findITerm [get_full_name [lindex $loads 0]]] getNet] getFirstOutput]
    set loads [get_pins [[$driver getInst] getName]/A]
  }
  utl::info FLW 992 [format "%s: %d clock repeaters over %.0f um" $name $stages $length]
  return $loads
}

proc pin_at {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc mean_y {points} {
  set sum 0.0
  foreach point $points {
    set sum [expr {$sum + [lindex $point 1]}]
  }
  return [expr {$sum / [llength $points]}]
}

foreach entry $::partition_clocks {
  [$block findITerm [lindex $entry 0]/clk] connect $trunk_net
}
estimate_parasitics -placement

set spine_x [lindex $root_at 0]
set groups [dict create north {u_part_w1 u_part_e1 u_part_w2 u_part_e2} \
                        south {u_part_w3 u_part_e3 u_part_w4 u_part_e4}]
set tap_inputs {}
set tap_points {}
dict for {group names} $groups {
  set points {}
  foreach name $names {
    lappend points [pin_at [$block findITerm $name/clk]]
  }
  set tap_at [list $spine_x [mean_y $points]]
  set branch_inputs {}
  foreach name $names point $points {
    lappend branch_inputs {*}[repeat_path [get_pins $name/clk] $tap_at $point $name]
  }
  insert_buffer -buffer_cell $::repeater_cell -load_pins $branch_inputs -location $tap_at \
    -buffer_name clock_tap_$group -net_name clock_tap_${group}_net
  set tap [[[$block findITerm [get_full_name [lindex $branch_inputs 0]]] getNet] getFirstOutput]
  dict set tap_inputs $group [get_pins [[$tap getInst] getName]/A]
  lappend tap_points $tap_at
}

set centre_at [list $spine_x [mean_y $tap_points]]
set centre_loads {}
dict for {group input} $tap_inputs {
  lappend centre_loads {*}[repeat_path $input $centre_at [lindex $tap_points [lsearch [dict keys $tap_inputs] $group]] clock_$group]
}
insert_buffer -buffer_cell $::repeater_cell -load_pins $centre_loads -location $centre_at \
  -buffer_name clock_centre -net_name clock_centre_net
set centre [[[$block findITerm [get_full_name [lindex $centre_loads 0]]] getNet] getFirstOutput]
repeat_path [get_pins [[$centre getInst] getName]/A] $root_at $centre_at clock_trunk
estimate_parasitics -placement
utl::info FLW 991 "[llength $::partition_clocks] partition clock pins fed from [$trunk_net getName]"

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

set instances {}
foreach inst [get_cells u_part_*] {
  if {[get_property $inst ref_name] eq "dm_partition"} {
    lappend instances [get_full_name $inst]
  }
}
set instances [lsort $instances]

# Buffers and wires scale differently between the corners, so a partition is
# balanced on the centre of its two offsets, which leaves the slow and the
# fast offset on either side of zero.
proc centre {offset} {
  return [expr {([dict get $offset slow] + [dict get $offset fast]) / 2}]
}

proc latest {instances inside} {
  set hub [hub_means]
  set late -1e9
  foreach name $instances {
    set late [expr {max($late, [centre [offsets $name $hub $inside]])}]
  }
  return $late
}

# ------------------------------------------------------------------------------
# Register tree root
# ------------------------------------------------------------------------------

set added 0
set late [latest $instances $inside]
utl::info FLW 984 [format "latest partition %+.1f ps against the hub registers" $late]
while {$root_net ne "NULL" && $late > $target_ps + $margin_ps && $added < $max_buffers} {
  set root [[$root_net getFirstOutput] getInst]
  lassign [[$root findITerm A] getAvgXY] found x y
  insert_buffer -buffer_cell $root_cell -load_pins [get_pins [$root getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_root_delay -net_name clock_root_delay_net
  incr added
  estimate_parasitics -placement
  set late [latest $instances $inside]
}
if {$added} {
  utl::info FLW 985 [format "%d buffers ahead of the register tree, latest partition %+.1f ps" $added $late]
}

# ------------------------------------------------------------------------------
# Early partitions
# ------------------------------------------------------------------------------

set hub [hub_means]
foreach name $instances {
  set offset [offsets $name $hub $inside]
  report_offsets "before" $name $offset
  set added 0
  while {[centre $offset] < $target_ps - $margin_ps / 2 && $added < $max_buffers} {
    set repeater [[[[ord::get_db_block] findITerm $name/clk] getNet] getFirstOutput]
    set pin [get_pins [[$repeater getInst] getName]/A]
    lassign [[$repeater getInst] getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_net
    incr added
    estimate_parasitics -placement
    set offset [offsets $name $hub $inside]
  }
  if {$added} {
    report_offsets "after $added buffers" $name $offset
  }
  if {[centre $offset] > $target_ps + $margin_ps} {
    utl::warn FLW 983 [format "%s is clocked %.1f ps after its target" $name [expr {[centre $offset] - $target_ps}]]
  }
}

# ------------------------------------------------------------------------------
# AXI clock gate
# ------------------------------------------------------------------------------

# With both corners in one session, the AXI clock takes the slow corner's
# latency up to the gate at the fast corner too, which here made about
# 270 ps of hold misses that do not exist. The gate therefore moves up the
# root delay chain, to the earliest point that still leaves axi_clk_en its
# budget of 500 ps after the mean register arrival with 170 ps to spare, and
# the AXI registers are delayed behind it, on the AXI clock's own network.
set gate_lead_ps 580.0
set block [ord::get_db_block]
set gate NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_axi_clock_gate* [$inst getName]]} {
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  utl::error FLW 986 "no AXI clock gate found"
}
if {$trunk_net ne "NULL"} {
  sta::worst_slack_cmd max
  set target [expr {[dict get [hub_means] slow] - $gate_lead_ps}]
  set tap $trunk_net
  set net [[[[$root_net getFirstOutput] getInst] findITerm A] getNet]
  while {$net ne $trunk_net} {
    set driver [[$net getFirstOutput] getInst]
    set pin [get_pins [$driver getName]/Y]
    set arrival [dict get [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] slow]
    if {$arrival * 1e12 < $target} break
    set tap $net
    set net [[$driver findITerm A] getNet]
  }
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $tap
  estimate_parasitics -placement
  utl::info FLW 987 "AXI clock gate on [$tap getName]"
}

proc axi_offsets {} {
  set hub [hub_means]
  set axi [hub_means axi_clk *]
  return [dict map {corner value} $axi { expr {$value - [dict get $hub $corner]} }]
}

proc delay_gate_output {gate cell count} {
  set output [[$gate findITerm GCLK] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name axi_clock_delay -net_name axi_clock_delay_net
    set output [[$gate findITerm GCLK] getNet]
  }
  estimate_parasitics -placement
}

# The AXI registers read 7 ps early here and 77 ps late on the extracted
# tree of the third route, so they are aimed 80 ps early. The delay chain
# grows one BUFx24 at a time, since its step grows along the chain and a
# bulk insertion overshot by 80 ps, and single BUFx2 close the rest.
set axi_target_ps -80.0
set offset [axi_offsets]
report_offsets "before" "AXI registers" $offset
set added 0
set step 0.0
while {[dict get $offset slow] < $axi_target_ps - $margin_ps && $added < 4 * $max_buffers} {
  set now [dict get $offset slow]
  set cell $root_cell
  if {$now + $step > $axi_target_ps + $margin_ps} {
    set cell $buffer_cell
  }
  delay_gate_output $gate $cell 1
  incr added
  set offset [axi_offsets]
  if {$cell eq $root_cell} {
    set step [expr {[dict get $offset slow] - $now}]
  }
}
if {$added} {
  report_offsets "after $added buffers" "AXI registers" $offset
}
