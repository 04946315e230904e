# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

# The level (partition or top), its placed database and the make files that
# hold its flow settings come from the environment.
read_db $::env(CHECK_DB)

set level    $::env(CHECK_LEVEL)
set block    [ord::get_db_block]
set failures 0
set checked  0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "ok:   $message"
  incr ::checked
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Utilization is placed cell area, taps included, over the rows that macros
# and their halos leave. The 2-point tolerance lets the cell area grow by
# about 4% before the partition size must be derived again. Repair after
# global placement, where CI reads the database, adds under 0.1 point.
set target_utilization    54.0
set utilization_tolerance 2.0
set channel_limit         10.0
set keepout_size          30.0

set layer_targets [dict create \
  partition {min M2 max M6 supply {M6}} \
  top       {min M2 max M7 supply {M8 M9}}]

set top_edges [dict create \
  north {pl_in_* pl_out_*} \
  south {amp_in_* amp_out_*} \
  east  {s_axi_*} \
  west  {clk axi_clk_en core_rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set settings {}
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
}

set layers [dict get $layer_targets $level]
foreach {key variable} {min MIN_ROUTING_LAYER max MAX_ROUTING_LAYER} {
  if {![dict exists $settings $variable]} {
    fail "$variable is not set in $::env(CHECK_SETTINGS)"
  } elseif {[dict get $settings $variable] ne [dict get $layers $key]} {
    fail "$variable is [dict get $settings $variable], the plan has [dict get $layers $key]"
  } else {
    pass "$variable [dict get $layers $key]"
  }
}

# ------------------------------------------------------------------------------
# Pins and supply layers
# ------------------------------------------------------------------------------

set tech       [ord::get_db_tech]
set die        [$block getDieArea]
set min_level  [[$tech findLayer [dict get $layers min]] getRoutingLevel]
set max_level  [[$tech findLayer [dict get $layers max]] getRoutingLevel]

proc pin_edge {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set signal_pins 0
set wrong_edge  0
set wrong_layer 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ni [dict get $layers supply]} {
          fail "supply pin $name on $layer, the plan has [dict get $layers supply]"
          incr wrong_layer
        }
        continue
      }
      incr signal_pins
      set routing_level [[$box getTechLayer] getRoutingLevel]
      if {$routing_level < $min_level || $routing_level > $max_level} {
        fail "pin $name on $layer, outside [dict get $layers min] to [dict get $layers max]"
        incr wrong_layer
      }
      set edge [pin_edge $box $die]
      if {$level eq "partition"} {
        set wanted west
      } else {
        set wanted ""
        dict for {side patterns} $top_edges {
          foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
          }
        }
      }
      if {$edge ne $wanted} {
        fail "pin $name on the $edge edge, the plan has [expr {$wanted eq "" ? "no place for it" : $wanted}]"
        incr wrong_edge
      }
    }
  }
}
if {!$supply_pins} {
  fail "no supply pins"
}
if {!$wrong_edge && !$wrong_layer} {
  pass "$signal_pins signal pins on their planned edges and layers, $supply_pins supply pins on [dict get $layers supply]"
}

# ------------------------------------------------------------------------------
# Partition pin order
# ------------------------------------------------------------------------------

# The groups, layers and spans are those of the pin order table in the
# floorplan document, which is generated from the same file.
if {$level eq "partition"} {
  source [file join [file dirname [info script]] .. flow partition pin_groups.tcl]
  set tolerance 0.001

  set bits {}
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
    dict lappend bits $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
    set pin_layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
    set box [$bterm getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    lappend placed [list $name [lsort -unique $pin_layers] $y]
  }
  set placed [lsort -real -decreasing -index 2 $placed]

  # Expected order, north to south
  set expected {}
  set group_of {}
  dict for {base names} $bits { dict set group_of $base "" }
  foreach group $pin_groups {
    lassign $group group_name layer north south ports
    set count 0
    foreach port $ports {
      if {![dict exists $bits $port]} {
        fail "port $port of the $group_name group is not in the design"
        continue
      }
      foreach bit [lsort -integer -index 0 -decreasing [dict get $bits $port]] {
        lappend expected [lindex $bit 1]
        incr count
      }
      dict set group_of $port $group
    }
    set planned [expr {round(($north - $south) / $pin_pitch) + 1}]
    if {$count != $planned} {
      fail "the $group_name group has $count pins, its span from $north to $south um holds $planned"
    }
  }
  dict for {base group} $group_of {
    if {$group eq ""} { fail "port $base is in no pin group" }
  }

  set misplaced 0
  foreach pin $placed {
    lassign $pin name pin_layers y
    regexp {^([^\[]+)} $name -> base
    if {[dict get $group_of $base] eq ""} continue
    lassign [dict get $group_of $base] group_name layer north south
    if {$pin_layers ne $layer} {
      fail "pin $name on [join $pin_layers {, }], the $group_name group is on $layer"
      incr misplaced
    }
    if {$y > $north + $tolerance || $y < $south - $tolerance} {
      fail [format "pin %s at y %.3f um, outside the %s span from %.3f to %.3f um" $name $y $group_name $north $south]
      incr misplaced
    }
  }

  set order [lmap pin $placed { lindex $pin 0 }]
  if {$order ne $expected} {
    for {set rank 0} {[lindex $order $rank] eq [lindex $expected $rank]} {incr rank} {}
    fail [format "pin order breaks at %s, number %d from the north, where the table has %s" \
            [lindex $order $rank] [expr {$rank + 1}] [lindex $expected $rank]]
    incr misplaced
  }
  if {!$misplaced} {
    pass [format "%d pins in %d groups in order from north to south, each on its layer and in its span" \
            [llength $placed] [llength $pin_groups]]
  }
}

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
set flops     0
set plain     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
    incr flops
    if {![string match SDF* $name]} { dict lappend plain $name [$inst getName] }
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

if {$level eq "partition"} {
  set utilization [expr {100.0 * $cell_area / $row_area}]
  set report [format "utilization %.1f%% (%.0f um2 of cells on %.0f um2 of rows)" $utilization $cell_area $row_area]
  if {$utilization > $target_utilization + $utilization_tolerance} {
    fail "$report, above $target_utilization% + $utilization_tolerance"
  } else {
    pass $report
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Every flop is a scan flop except those with an asynchronous reset, which
# only the reset synchronizers use. Each scan enable pin must trace back to
# the scan_en port through buffers alone.
set async_flops 0
dict for {master names} $plain {
  if {[string match DFFASRHQN* $master]} {
    incr async_flops [llength $names]
  } else {
    fail "[llength $names] $master flops are not scan flops, such as [lindex $names 0]"
  }
}

proc driver_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
set loose      0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[driver_port [$inst findITerm SE]] ne "scan_en"} {
    if {$loose < 5} { fail "scan enable of [$inst getName] does not come from scan_en" }
    incr loose
  }
}
if {$level eq "partition" && !$scan_flops} {
  fail "no scan flops"
}
if {!$loose} {
  pass "$scan_flops scan flops on scan_en, $async_flops synchronizer flops left out"
}
puts "note: scan chains are not stitched yet, so chain count and order are not checked"

# ------------------------------------------------------------------------------
# Partition port cells
# ------------------------------------------------------------------------------

# Every cell on a port's net must stand within the distance derived from the
# error of a lumped pin (Floorplan and Clocking, Section 2.5).
# The distance runs from the pin's centre to the cell pin on the port net.
# Before the clock tree the clock port still feeds every clock sink, and its
# buffer is placed with the tree.
set port_cell_limit 15.0

if {$level eq "partition"} {
  set far    0
  set worst  0.0
  set ports  0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set net  [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {![llength $iterms]} {
      fail "port $name reaches no cell"
      continue
    }
    if {$name eq "clk" && [llength $iterms] > 1} {
      puts "skip: clk feeds [llength $iterms] clock sinks, its buffer is placed with the tree"
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr ports
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $port_cell_limit} {
        fail [format "first cell %s of port %s is %.1f um from its pin, above %.0f um" \
                [[$iterm getInst] getName] $name $distance $port_cell_limit]
        incr far
      }
    }
  }
  if {!$far} {
    pass [format "first cells of %d ports within %.1f um of their pins (limit %.0f um)" $ports $worst $port_cell_limit]
  }
}

# ------------------------------------------------------------------------------
# Partition macros
# ------------------------------------------------------------------------------

if {$level eq "partition"} {
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp {^(.*?)u_((?:de)?matcher)([0-9]*)\W.*u_bank([0-3])\W} $name -> prefix kind number bank] ||
        ($number eq "" && ![regexp {([0-9]+)\D*$} $prefix -> number])} {
      fail "SRAM $name belongs to no engine bank"
      continue
    }
    dict set engines $kind$number $bank $inst
  }

  # Banks 0 and 1 mirrored west of their engine, banks 2 and 3 unmirrored east
  # of it, with the engine's logic column between them.
  set misplaced 0
  dict for {engine banks} $engines {
    if {[dict size $banks] != 4} {
      fail "engine $engine has [dict size $banks] banks"
      incr misplaced
      continue
    }
    set west_edge [[[dict get $banks 0] getBBox] xMax]
    set east_edge [[[dict get $banks 2] getBBox] xMin]
    dict for {bank inst} $banks {
      set orientation [$inst getOrient]
      set wanted [expr {$bank < 2 ? "MY" : "R0"}]
      set box [$inst getBBox]
      if {$orientation ne $wanted} {
        fail "[$inst getName] is $orientation, the plan has $wanted"
        incr misplaced
      }
      if {($bank < 2 && [$box xMax] != $west_edge) || ($bank >= 2 && [$box xMin] != $east_edge)} {
        fail "[$inst getName] is out of its column"
        incr misplaced
      }
    }
    if {$east_edge <= $west_edge} {
      fail "engine $engine has no logic column between its banks"
      incr misplaced
    }
  }
  if {[dict size $engines] < 2 || [dict size $engines] % 2} {
    fail "[dict size $engines] engines found"
  } elseif {!$misplaced} {
    pass "[dict size $engines] engines with banks 0 and 1 MY west and banks 2 and 3 R0 east"
  }
}

# ------------------------------------------------------------------------------
# Top instances, channels and keep-out
# ------------------------------------------------------------------------------

if {$level eq "top"} {
  set columns {}
  set turned  0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dm_partition"} continue
    set name [$inst getName]
    if {![regexp {u_part_([we])([1-4])$} $name -> side row]} {
      fail "partition instance $name has no planned place"
      continue
    }
    set wanted [expr {$side eq "w" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fail "$name is [$inst getOrient], the plan has $wanted"
      incr turned
    }
    dict set columns $side $row $inst
  }
  if {!$turned} {
    pass "partitions MY in the west column and R0 in the east column"
  }
  foreach side {w e} {
    if {![dict exists $columns $side] || [dict size [dict get $columns $side]] != 4} {
      fail "column $side does not hold four partitions"
      dict set columns $side {}
    }
  }

  # The keep-out is the hard placement blockage of the planned size.
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box getDX]] - $keepout_size) < 0.01 && abs([um [$box getDY]] - $keepout_size) < 0.01 && ![$blockage isSoft]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    fail "no hard $keepout_size x $keepout_size um placement blockage"
  } else {
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
          [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend covered $layer
      }
    }
    set open {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $covered} { lappend open $layer }
    }
    if {[llength $open]} {
      fail "keep-out has no routing blockage on $open"
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
        if {$intruders < 5} { fail "[$inst getName] lies in the keep-out" }
        incr intruders
      }
    }
    if {![llength $open] && !$intruders} {
      pass [format "keep-out at (%.2f, %.2f) free of cells and blocked on M1 to M7" [um [$keepout xMin]] [um [$keepout yMin]]]
    }
  }

  # Channels between vertical neighbours of a column, north to south. The gap
  # that holds the keep-out is not a plain channel.
  foreach side {w e} {
    set rows [dict get $columns $side]
    for {set row 1} {$row < 4} {incr row} {
      if {![dict exists $rows $row] || ![dict exists $rows [expr {$row + 1}]]} continue
      set upper [[dict get $rows $row] getBBox]
      set lower [[dict get $rows [expr {$row + 1}]] getBBox]
      set gap [expr {[um [$upper yMin]] - [um [$lower yMax]]}]
      set holds_keepout [expr {$keepout ne "" &&
                               [$keepout yMin] >= [$lower yMax] && [$keepout yMax] <= [$upper yMin] &&
                               [$keepout xMin] >= [$upper xMin] && [$keepout xMax] <= [$upper xMax]}]
      if {$gap < 0} {
        fail [format "u_part_%s%d and u_part_%s%d overlap" $side $row $side [expr {$row + 1}]]
      } elseif {$holds_keepout} {
        pass [format "gap of %.2f um between u_part_%s%d and u_part_%s%d holds the keep-out" $gap $side $row $side [expr {$row + 1}]]
        set centre [expr {([um [$keepout yMin]] + [um [$keepout yMax]]) / 2}]
        set middle [expr {([um [$upper yMin]] + [um [$lower yMax]]) / 2}]
        if {abs($centre - $middle) > 0.5} {
          fail [format "keep-out centre at %.2f um, the gap's middle at %.2f um" $centre $middle]
        }
        if {[$keepout xMax] != [$upper xMax]} {
          fail [format "keep-out east edge at %.2f um, not on the spine at %.2f um" [um [$keepout xMax]] [um [$upper xMax]]]
        }
      } elseif {$gap > $channel_limit} {
        fail [format "channel of %.2f um between u_part_%s%d and u_part_%s%d, above %.0f um" $gap $side $row $side [expr {$row + 1}] $channel_limit]
      } else {
        pass [format "channel of %.2f um between u_part_%s%d and u_part_%s%d" $gap $side $row $side [expr {$row + 1}]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures findings, $checked passed ($level, $::env(CHECK_DB))"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $checked checks ($level, $::env(CHECK_DB))"
