# ==============================================================================
# clock_balance.tcl : partition clock pins delayed to the hub registers
# ==============================================================================

# The tree builder puts the partitions and the AXI clock gate on a macro tree
# of their own and balances it against the register tree only roughly. Where
# the latest partition is clocked late against the mean of the hub
# registers, buffers go in front of the register tree's root until it is
# within the margin at the slow corner. A partition that is then early gets
# buffers in front of its clk pin, and so does the AXI clock gate until the
# AXI registers meet the hub registers, since every AXI register talks to
# the core domain.
# Inserted buffers and their nets get different names: insert_buffer numbers
# both from one counter, and a SPEF node of a net that shares its name with
# an instance reads as a pin of that instance, which drops its parasitics.
set margin_ps   10.0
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
# Balance
# ------------------------------------------------------------------------------

set instances {}
foreach inst [get_cells u_part_*] {
  if {[get_property $inst ref_name] eq "dm_partition"} {
    lappend instances [get_full_name $inst]
  }
}
set instances [lsort $instances]

proc latest {instances inside} {
  set hub [hub_means]
  set late -1e9
  foreach name $instances {
    set late [expr {max($late, [dict get [offsets $name $hub $inside] slow])}]
  }
  return $late
}

# ------------------------------------------------------------------------------
# Register tree root
# ------------------------------------------------------------------------------

set root_net [[ord::get_db_block] findNet clk_regs]
set trunk_net NULL
if {$root_net ne "NULL"} {
  set trunk_net [[[[$root_net getFirstOutput] getInst] findITerm A] getNet]
}
set added 0
set late [latest $instances $inside]
utl::info FLW 984 [format "latest partition %+.1f ps against the hub registers" $late]
while {$root_net ne "NULL" && $late > $margin_ps && $added < $max_buffers} {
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
  while {[dict get $offset slow] < -$margin_ps && $added < $max_buffers} {
    set pin [get_pins $name/clk]
    set iterm [[ord::get_db_block] findITerm $name/clk]
    lassign [$iterm getAvgXY] found x y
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
  if {[dict get $offset slow] > $margin_ps} {
    utl::warn FLW 983 [format "%s is clocked %.1f ps after the hub registers" $name [dict get $offset slow]]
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

# One buffer gives the step, the bulk follows at once, then single buffers
# close the rest.
set offset [axi_offsets]
report_offsets "before" "AXI registers" $offset
set added 0
if {[dict get $offset slow] < -$margin_ps} {
  delay_gate_output $gate $root_cell 1
  set added 1
  set step [expr {[dict get [axi_offsets] slow] - [dict get $offset slow]}]
  set offset [axi_offsets]
  if {$step > 1.0} {
    set bulk [expr {int(floor(-[dict get $offset slow] / $step)) - 1}]
    if {$bulk > 0} {
      delay_gate_output $gate $root_cell $bulk
      incr added $bulk
      set offset [axi_offsets]
    }
  }
}
while {[dict get $offset slow] < -$margin_ps && $added < 4 * $max_buffers} {
  delay_gate_output $gate $buffer_cell 1
  incr added
  set offset [axi_offsets]
}
if {$added} {
  report_offsets "after $added buffers" "AXI registers" $offset
}
