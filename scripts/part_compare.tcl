# ==============================================================================
# part_compare.tcl : partition Liberty view against flat timing, per pin
# ==============================================================================

# The top's sign-off times the eight partition copies by their Liberty view.
# This check times the top twice, in one session a side: flat, with both
# netlists and both SPEFs, and as sign-off does, with the copies as view
# cells. At every pin of every copy it compares the worst setup and hold
# slack of the paths through the pin.

set failures 0
set top      chubut_dm

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc give_up {message} {
  fail $message
  puts "PART COMPARE FAIL (did not run)"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

set side [setting PART_COMPARE_SIDE]
if {$side ni {flat model}} {
  give_up "side $side is neither flat nor model"
}
set corner [setting PART_COMPARE_CORNER]
if {$corner ni {slow fast}} {
  give_up "corner $corner is neither slow nor fast"
}
set mode [setting PART_COMPARE_MODE]
if {$mode ni {func shift}} {
  give_up "mode $mode is neither func nor shift"
}
set run    "$mode mode, $corner corner"
set folder [setting PART_COMPARE_DIR]
set sdc    [setting PART_COMPARE_SDC]
file mkdir $folder
set stem        [file join $folder ${mode}_$corner]
set flat_slacks ${stem}_flat.slacks
set own_slacks  ${stem}_$side.slacks
file delete -force $own_slacks

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set libraries [setting PART_COMPARE_LIBS]
set netlists  [list [setting PART_COMPARE_TOP_NETLIST]]
if {$side eq "flat"} {
  set netlists [linsert $netlists 0 [setting PART_COMPARE_PART_NETLIST]]
} else {
  lappend libraries [setting PART_COMPARE_MODEL]
}
foreach path [concat $libraries $netlists [setting PART_COMPARE_TOP_SPEF] $sdc] {
  if {![file exists $path]} {
    give_up "$path is missing"
  }
}
if {$side eq "flat" && ![file exists [setting PART_COMPARE_PART_SPEF]]} {
  give_up "$::env(PART_COMPARE_PART_SPEF) is missing"
}

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    give_up "$library cannot be read: $message"
  }
}
if {$side eq "model" && [llength [get_lib_cells -quiet */dm_partition]] != 1} {
  give_up "[file tail $::env(PART_COMPARE_MODEL)] holds no single cell dm_partition"
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    give_up "$netlist cannot be read: $message"
  }
}
if {[catch {link_design $top} message]} {
  give_up "$top does not link: $message"
}
set partitions [get_cells -quiet -filter "ref_name == dm_partition" *]
if {[llength $partitions] != 8} {
  give_up "the top holds [llength $partitions] copies of dm_partition, not 8"
}
set instances [lsort [lmap instance $partitions {get_full_name $instance}]]

read_spef $::env(PART_COMPARE_TOP_SPEF)
if {$side eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance $::env(PART_COMPARE_PART_SPEF)
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Both sides read the same SDC. The clocks stay ideal while it is read, so
# that the port delays count from the clock edge and not from a register
# that only one side has; they are propagated after it.
unset -nocomplain ::env(FLOW_SCAN_PATHS_TIMED)
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
  give_up "[file tail $sdc] cannot be read: $message"
}
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] axi_clock_latency.tcl]
  if {[catch {axi_clock_latency} message]} {
    give_up $message
  }
}

# The SRAM copies inside the flat partitions get the derate of the
# partition's own constraints, as in the flat timing check.
if {$side eq "flat"} {
  set memories [get_lib_cells -quiet */fakeram_256x64]
  if {[llength $memories] == 0} {
    give_up "no Liberty cell fakeram_256x64 among PART_COMPARE_LIBS"
  }
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late  1.10 -cell_delay -cell_check $memories
}

# OpenSTA's slack at a pin that is no endpoint counts the largest clock
# reconvergence credit of any path through it, not the worst path's own, so
# the pins of the copies read up to 46 ps apart from their worst paths. The
# credit is turned off on both sides: each pin's slack is then its worst
# path's. It also drops the credit inside a copy, which the flat side gives
# to a path that leaves a copy and comes back into it, and a view cannot.
set sta_crpr_enabled 0

# ------------------------------------------------------------------------------
# Slack at every pin of every copy
# ------------------------------------------------------------------------------

# On the model side each pin of a copy is a pin of a view cell. On the flat
# side it is a hierarchical pin, which has no slack of its own: the worst
# path through an input passes one of the leaf loads inside the copy, and
# the worst path through an output one of the leaf loads or ports outside.
proc flat_pins {pin direction instance} {
  if {$direction eq "input"} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set leaf [$iterator next]
    if {![$leaf is_load] || !([$leaf is_leaf] || [$leaf is_top_level_port])} continue
    set inside [string match $instance/* [get_full_name $leaf]]
    if {$inside == ($direction eq "input")} {
      lappend loads $leaf
    }
  }
  $iterator finish
  return $loads
}

proc worst_slack {pins property} {
  set worst none
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "INF"} continue
    if {![string is double -strict $slack]} {
      give_up "unreadable $property at [get_full_name $pin]: $slack"
    }
    if {$slack > 1e20} continue
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set channel [open $own_slacks w]
puts $channel "# pin slacks, $side side, $run (ps)"
set count 0
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name      [get_full_name $pin]
    set port_name [string range $name [string length $instance/] end]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      give_up "pin $name is $direction"
    }
    if {$port_name in {VDD VSS}} continue
    set leaf [sta::find_pin $name]
    set net  [$leaf net]
    # A flat pin is held when every leaf pin behind it is.
    if {$side eq "model"} {
      set pins [list $pin]
      set held [expr {[sta::pin_sim_logic_value $leaf] in {0 1}}]
    } else {
      set pins [flat_pins $leaf $direction $instance]
      set held [expr {[llength $pins] > 0}]
      foreach load $pins {
        if {[sta::pin_sim_logic_value $load] ni {0 1}} { set held 0 }
      }
    }
    if {$port_name eq "clk"} {
      set class clock
    } elseif {$net eq "NULL"} {
      set class open
    } elseif {$held} {
      set class held
    } else {
      set class timed
    }
    set values {}
    foreach property {slack_max slack_min} {
      set value none
      if {$class eq "timed"} {
        set value [worst_slack $pins $property]
      }
      lappend values [expr {$value eq "none" ? "none" : [format %.2f $value]}]
    }
    puts $channel [format "%-40s %-6s %-5s %9s %9s" $name $direction $class {*}$values]
    incr count
  }
}
close $channel
if {$count == 0} {
  give_up "no pin of a copy was read"
}
puts "$side slacks of $count pins in $own_slacks"

if {$side eq "flat"} {
  puts "PART COMPARE FLAT SIDE DONE ($run)"
  exit 0
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set tolerance 5.0

proc read_slacks {path} {
  set channel [open $path]
  set number 0
  set table  {}
  set value_pattern {(none|-?[0-9]+\.[0-9]+)}
  foreach line [split [read $channel] \n] {
    incr number
    if {$line eq "" || [string match "#*" $line]} continue
    if {![regexp "^(\\S+)\\s+(input|output)\\s+(timed|clock|held|open)\\s+$value_pattern\\s+$value_pattern\$" \
            $line -> name direction class setup hold]} {
      close $channel
      give_up "unparsed line $number of [file tail $path]: $line"
    }
    dict set table $name [dict create direction $direction class $class setup $setup hold $hold]
  }
  close $channel
  if {[dict size $table] == 0} {
    give_up "[file tail $path] holds no pin"
  }
  return $table
}

if {![file exists $flat_slacks]} {
  give_up "$flat_slacks is missing, the flat side did not run"
}
set flat [read_slacks $flat_slacks]
set own  [read_slacks $own_slacks]

set groups   {}
set untimed  {}
set compared 0
set worst    {}
dict for {name values} $own {
  if {![dict exists $flat $name]} {
    fail "pin $name of the model side is missing on the flat side"
    continue
  }
  set other [dict get $flat $name]
  regexp {^([^/]+)/(.*)$} $name -> instance port_name
  regsub {\[[0-9]+\]$} $port_name {[*]} group
  # An output that the mode holds in the flat netlist keeps its clock arc in
  # the view, which cannot know the mode. Its paths at the top are then
  # timed with the view only, which is pessimistic, and are not compared.
  if {[dict get $other class] eq "held" && [dict get $values class] eq "timed" &&
      [dict get $values direction] eq "output"} {
    dict set untimed "$group (held flat, timed by the view)" 1
    continue
  }
  if {[dict get $other class] ne [dict get $values class]} {
    fail "pin $name is [dict get $other class] flat and [dict get $values class] with the view"
    continue
  }
  if {[dict get $values class] ne "timed"} {
    dict set untimed "$group ([dict get $values class])" 1
    continue
  }
  foreach check {setup hold} {
    set flat_value  [dict get $other $check]
    set model_value [dict get $values $check]
    if {$flat_value eq "none" && $model_value eq "none"} continue
    if {$flat_value eq "none" || $model_value eq "none"} {
      fail "$name $check: a path on the [expr {$flat_value eq "none" ? "view" : "flat"}] side only"
      continue
    }
    incr compared
    set difference [expr {$model_value - $flat_value}]
    set key [list $group $check]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create count 0 outside 0 largest 0.0 at "" flat $flat_value model $model_value]
    }
    set entry [dict get $groups $key]
    dict incr entry count
    if {abs($difference) > $tolerance} { dict incr entry outside }
    if {[dict get $entry at] eq "" || abs($difference) > abs([dict get $entry largest])} {
      dict set entry largest $difference
      dict set entry at $name
    }
    if {$flat_value < [dict get $entry flat]} { dict set entry flat $flat_value }
    if {$model_value < [dict get $entry model]} { dict set entry model $model_value }
    dict set groups $key $entry
    if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $difference $name]
    }
  }
}
dict for {name values} $flat {
  if {![dict exists $own $name]} {
    fail "pin $name of the flat side is missing on the model side"
  }
}
if {$compared == 0} {
  give_up "no pin has a path on both sides"
}

set table {}
lappend table "partition view [file tail $::env(PART_COMPARE_MODEL)] against flat timing at the pins of the 8 copies, $run"
lappend table "(ps; worst slack of each group over its pins and copies; difference is view minus flat)"
lappend table ""
lappend table [format "%-22s %-5s %5s %9s %9s %10s  %s" group check pins flat view difference "at pin"]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key group check
  set entry [dict get $groups $key]
  lappend table [format "%-22s %-5s %5d %9.1f %9.1f %+10.1f  %s" $group $check [dict get $entry count] \
    [dict get $entry flat] [dict get $entry model] [dict get $entry largest] [dict get $entry at]]
  if {[dict get $entry outside] > 0} {
    fail [format "%s %s: %d of %d pins differ by more than %.1f ps, worst %+.1f ps at %s" $group $check \
      [dict get $entry outside] [dict get $entry count] $tolerance [dict get $entry largest] [dict get $entry at]]
  }
}
lappend table ""
lappend table "not timed: [join [lsort [dict keys $untimed]] {, }]"
foreach check {setup hold} {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] difference name
    lappend table [format "worst %s difference %+.1f ps at %s, tolerance %.1f ps" $check $difference $name $tolerance]
    puts [format "FIGURE part_compare_%s_%s_%s_worst_ps %.1f" $check $mode $corner [expr {abs($difference)}]]
  }
}
puts ""
puts [join $table \n]
puts ""
set channel [open ${stem}_table.txt w]
puts $channel [join $table \n]
close $channel

if {$failures > 0} {
  puts "PART COMPARE FAIL ($run, $failures failures)"
  exit 1
}
puts "PART COMPARE PASS ($run)"
exit 0
