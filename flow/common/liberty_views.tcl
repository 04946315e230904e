# ==============================================================================
# liberty_views.tcl : Liberty timing view of one level at one corner
# ==============================================================================

# write_timing_model sets the derates aside while it times the block, gives
# every output one clock-to-output table taken from the latest path, and
# makes scalar checks at an ideal input slew. The view that this file writes
# keeps the pins, capacitances and clock tree arcs of that model, and
# replaces every other arc by figures timed here with the level's own
# derates:
#
#   - checks (setup and hold of each input against clk) carry the block's
#     derates, and are tabled by the clock pin's slew and the input's slew;
#   - clock-to-output and combinational arcs come twice, a late and an early
#     table, so that maximum analysis takes the latest path and minimum
#     analysis the earliest, tabled by the input slew and by the load at the
#     pin, which is timed here with the wire inside the block in front of it.
#     The output pins carry no capacitance of their own, since that wire is
#     in the tables already and a reader adds a driver pin's capacitance to
#     its load;
#     A reader keeps only one of two arcs between the same pins unless
#     their conditions differ, so each carries a condition that holds in
#     every state (test_mode | !test_mode, and !test_mode | test_mode);
#   - delay arcs are nominal: the late figure is divided by the late cell
#     derate and the early one by the early derate, so that the reader's own
#     5% cell derate, applied to the view as to any cell, gives back the
#     block's derated arrival.
#
# The caller has read the design, its parasitics and the SDC, with the
# clocks propagated, without port drivers or loads, and with every clock
# starting at clk (the one clock port). Ports in no_arc get no arc, with the
# reason written into the view. The caller's reload script reads the
# parasitics again (see views::set_load).

namespace eval views {
  # Index values in ps, of the clock pin slew and of each input's slew.
  variable clock_slews {0 25 50 100}
  variable data_slews  {0 25 50 100 200}
  # Index values in fF of the load outside an output pin.
  variable loads       {0 2.5 5 10 20 40 80}
  # The SDC's global cell derates, which the reader applies to delay arcs.
  variable late_derate  1.05
  variable early_derate 0.95
  # Script that reads the parasitics again, given by the caller.
  variable reload {}
}

proc views::error {message} {
  utl::error FLW 990 "liberty view: $message"
}

proc views::ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc views::number {value what} {
  if {$value eq "INF" || $value eq "-INF"} {
    return none
  }
  if {![string is double -strict $value]} {
    views::error "unreadable $what: $value"
  }
  if {abs($value) > 1e20} {
    return none
  }
  return $value
}

# Reads the SDC with the named commands skipped. Port delays are left out
# because the view times every port from 0 ps on clk, and a delay with a
# reference pin cannot be unset. A driver would be folded into every arc,
# and an output load would be counted twice by the load tables.
# The skipped output load is kept as the outputs' max_capacitance, so that
# the level that reads the view is held to the load budget.
proc views::read_sdc {path skipped} {
  foreach command $skipped {
    rename ::$command ::views_skipped_$command
    proc ::$command {args} {}
  }
  if {"set_load" in $skipped} {
    proc ::set_load {args} {
      foreach arg $args {
        if {[string is double -strict $arg]} {
          set ::views::output_budget $arg
          break
        }
      }
    }
  }
  set failed [catch {::read_sdc $path} message]
  foreach command $skipped {
    rename ::$command ""
    rename ::views_skipped_$command ::$command
  }
  if {$failed} {
    views::error "[file tail $path] cannot be read: $message"
  }
}

# ------------------------------------------------------------------------------
# Template
# ------------------------------------------------------------------------------

# Reads the model of write_timing_model. Returns a dict: lines, and for each
# output pin the tables of its arcs by related pin and timing type.
proc views::read_template {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set pin    ""
  set group  ""
  set tables {}
  set arcs   {}
  set caps   {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin $name
      continue
    }
    if {$pin eq ""} continue
    if {$group eq "" && [regexp {^      capacitance : ([-0-9.eE+]+);$} $line -> value]} {
      dict set caps $pin $value
    } elseif {[regexp {^      timing\(\) \{$} $line]} {
      set group [dict create related "" type "" sense ""]
    } elseif {$group ne "" && [regexp {^      \}$} $line]} {
      dict set arcs $pin [list [dict get $group related] [dict get $group type]] $group
      set group ""
    } elseif {$group ne ""} {
      if {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
        dict set group related $related
      } elseif {[regexp {^        timing_type : ([a-z_]+);$} $line -> type]} {
        dict set group type $type
      } elseif {[regexp {^        timing_sense : ([a-z_]+);$} $line -> sense]} {
        dict set group sense $sense
      } elseif {[regexp {^        ([a-z_]+)\(([A-Za-z0-9_]+)\) \{$} $line -> table template]} {
        set current $table
        dict set group $table template $template
      } elseif {[regexp {^          index_1\("([^"]*)"\);$} $line -> values]} {
        dict set group $current index [views::list_of $values $path $number]
      } elseif {[regexp {^          values\("([^"]*)"\);$} $line -> values]} {
        dict set group $current values [views::list_of $values $path $number]
      }
    } elseif {[regexp {^    \}$} $line]} {
      set pin ""
    }
  }
  return [dict create lines $lines arcs $arcs caps $caps]
}

proc views::list_of {text path number} {
  set values {}
  foreach value [split $text ,] {
    set value [string trim $value]
    if {![string is double -strict $value]} {
      views::error "unparsed table value \"$value\" on line $number of [file tail $path]"
    }
    lappend values $value
  }
  return $values
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Each input gets 0 ps on clk, so that its setup slack is the period less
# the check's margin and its hold slack the margin's negative. Each output
# gets 0 ps on clk, so that its setup slack is the period less its latest
# arrival and its hold slack its earliest. Clock uncertainty is left out of
# the view: the reader applies its own.
proc views::clear_port_delays {} {
  foreach clock [all_clocks] {
    unset_input_delay  -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
  }
}

proc views::port_figures {ports properties} {
  set result {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach property $properties {
      dict set result $name $property \
        [views::number [get_property $port $property] "$property at $name"]
    }
  }
  return $result
}

set views::slacks {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set views::slews  {slew_max_rise slew_max_fall slew_min_rise slew_min_fall}

# The worst path of a port at the index's first point must be a check or an
# output delay on the rising edge of clk, at the time the conversion from
# slack assumes (the period for setup, 0 for hold).
proc views::check_worst_path {port direction min_max period} {
  set name   [get_full_name $port]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends   [find_timing_paths $option $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    return none
  }
  if {[$end is_latch_check] || [$end is_path_delay] || [$end is_data_check]} {
    views::error "the worst $min_max path at $name ends at a latch, a data check or a path delay"
  }
  if {$direction eq "input" && [$end is_output_delay]} {
    views::error "the worst $min_max path from $name ends at an output"
  }
  set edge [$end target_clk_edge]
  if {$edge eq "NULL" || [get_name [$edge clock]] ne "clk" || [$edge transition] ne "^"} {
    views::error "the worst $min_max path at $name is not captured on the rising edge of clk"
  }
  # The capture time is the required time less the capture clock's delay,
  # and less the check's margin for setup or plus it for hold.
  set sign [expr {$min_max eq "max" ? 1 : -1}]
  set time [views::ps [expr {[$end data_required_time] - [$end target_clk_delay] + $sign * [$end margin]}]]
  set expected [expr {$min_max eq "max" ? $period : 0.0}]
  if {abs($time - $expected) > 0.01} {
    views::error "the worst $min_max path at $name is captured at $time ps, not $expected ps"
  }
  return [$end check_role]
}

proc views::set_conditions {clock_slew data_slew inputs} {
  set_input_transition $clock_slew [get_ports clk]
  if {[llength $inputs]} {
    set_input_transition $data_slew $inputs
  }
}

# OpenSTA keeps the reduced parasitics of a net once it has timed it, and a
# later set_load on the net's port does not renew them: the load then drops
# out of the driver's delay (a port behind 10 fF of wire read the same delay
# at 0, 5 and 10 fF). The parasitics are read again after every new load.
proc views::set_load {load outputs} {
  variable reload
  if {[llength $outputs]} {
    ::set_load $load $outputs
  }
  if {[catch {uplevel #0 $reload} message]} {
    views::error "parasitics cannot be read again: $message"
  }
}

# Returns a dict of every figure of the view, in ps.
proc views::measure {template no_arc} {
  variable clock_slews
  variable data_slews
  variable loads
  variable slacks
  variable slews

  set clocks [all_clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    views::error "the view needs clk alone, found [llength $clocks] clocks"
  }
  set period [get_property [get_clocks clk] period]
  set_clock_uncertainty 0 [get_clocks clk]

  # Ports held by case analysis or tie cells, and ports that connect to
  # nothing, have no arc. OpenSTA would give them a slack of 0.
  set inputs  {}
  set outputs {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set pin  [sta::find_pin $name]
    set net  [[$pin term] net]
    if {$name in $no_arc || [sta::pin_sim_logic_value $pin] in {0 1} ||
        $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set first_clock [lindex $clock_slews 0]
  set first_data  [lindex $data_slews 0]
  set first_load  [lindex $loads 0]

  # Inputs: checks at every pair of clock and input slews, with no output
  # timed.
  views::clear_port_delays
  set_input_delay 0 -clock clk $inputs
  views::set_load $first_load $outputs
  views::set_conditions $first_clock $first_data $inputs
  set roles {}
  foreach port $inputs {
    foreach min_max {max min} {
      dict set roles [get_full_name $port] $min_max [views::check_worst_path $port input $min_max $period]
    }
  }
  set checks {}
  foreach clock_slew $clock_slews {
    foreach data_slew $data_slews {
      views::set_conditions $clock_slew $data_slew $inputs
      dict set checks [list $clock_slew $data_slew] [views::port_figures $inputs $slacks]
    }
  }

  # Outputs: arrivals and slews of paths from clk at every clock slew and
  # load, with no input timed.
  views::clear_port_delays
  set_output_delay 0 -clock clk $outputs
  views::set_conditions $first_clock $first_data $inputs
  foreach port $outputs {
    foreach min_max {max min} {
      dict set roles [get_full_name $port] $min_max [views::check_worst_path $port output $min_max $period]
    }
  }
  set arrivals {}
  foreach load $loads {
    views::set_load $load $outputs
    foreach clock_slew $clock_slews {
      views::set_conditions $clock_slew $first_data $inputs
      dict set arrivals [list $clock_slew $load] [views::port_figures $outputs [concat $slacks $slews]]
    }
  }

  # Combinational arcs of the template: paths from the arc's input alone,
  # at every input slew and load, with the paths from registers and macros
  # cut. Each output may have one such input.
  set sources {}
  set sinks   {}
  dict for {pin arcs} [dict get $template arcs] {
    dict for {key group} $arcs {
      lassign $key related type
      if {$type ne "combinational"} continue
      if {[dict exists $sinks $pin]} {
        views::error "$pin has combinational arcs from more than one input"
      }
      dict set sinks $pin $related
      if {$related ni $sources} { lappend sources $related }
    }
  }
  set through {}
  if {[dict size $sinks]} {
    set sink_ports [get_ports [dict keys $sinks]]
    views::clear_port_delays
    set_input_delay 0 -clock clk [get_ports $sources]
    set_output_delay 0 -clock clk $sink_ports
    set_false_path -from [all_registers] -to $sink_ports
    foreach load $loads {
      views::set_load $load $outputs
      foreach data_slew $data_slews {
        views::set_conditions $first_clock $data_slew $inputs
        dict set through [list $data_slew $load] [views::port_figures $sink_ports [concat $slacks $slews]]
      }
    }
    unset_path_exceptions -from [all_registers] -to $sink_ports
  }
  views::clear_port_delays

  return [dict create period $period roles $roles checks $checks arrivals $arrivals through $through]
}

# ------------------------------------------------------------------------------
# Liberty text
# ------------------------------------------------------------------------------

proc views::row {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc views::table_2d {indent table template index_1 index_2 rows} {
  set pad [string repeat " " $indent]
  set lines {}
  lappend lines "$pad$table\($template\) \{"
  lappend lines "$pad  index_1(\"[views::row $index_1]\");"
  lappend lines "$pad  index_2(\"[views::row $index_2]\");"
  set quoted [lmap row $rows {format {"%s"} [views::row $row]}]
  lappend lines "$pad  values([join $quoted ", \\\n$pad         "]);"
  lappend lines "$pad\}"
  return $lines
}

proc views::template_2d {name variable_1 variable_2 index_1 index_2} {
  return [list "  lu_table_template($name) \{" \
               "    variable_1 : $variable_1;" \
               "    variable_2 : $variable_2;" \
               "    index_1(\"[views::row $index_1]\");" \
               "    index_2(\"[views::row $index_2]\");" \
               "  \}"]
}

# Check groups of one input: setup and hold against clk.
proc views::check_groups {name data} {
  variable clock_slews
  variable data_slews
  set period [dict get $data period]
  set lines  {}
  foreach min_max {max min} type {setup_rising hold_rising} {
    set tables {}
    foreach rf {rise fall} {
      set property slack_${min_max}_$rf
      set rows {}
      set known 0
      set missing 0
      foreach clock_slew $clock_slews {
        set row {}
        foreach data_slew $data_slews {
          set slack [dict get $data checks [list $clock_slew $data_slew] $name $property]
          if {$slack eq "none"} {
            incr missing
            continue
          }
          incr known
          # Setup margin: the period less the slack. Hold margin: the
          # slack's negative.
          lappend row [expr {$min_max eq "max" ? $period - $slack : -$slack}]
        }
        lappend rows $row
      }
      if {$known && $missing} {
        views::error "$name $property is timed at some slews only"
      }
      if {$known} {
        dict set tables $rf $rows
      }
    }
    if {[dict size $tables] == 0} continue
    lappend lines "      timing() \{" "        related_pin : \"clk\";" "        timing_type : $type;"
    foreach rf {rise fall} {
      if {![dict exists $tables $rf]} continue
      lappend lines {*}[views::table_2d 8 ${rf}_constraint views_check $clock_slews $data_slews [dict get $tables $rf]]
    }
    lappend lines "      \}"
  }
  return $lines
}

# Delay groups of one output arc, late then early. figures holds the
# output's slacks and slews by pairs of input slew and load; the delay is
# the period less the setup slack (late) or the hold slack (early), divided
# by the cell derate of its side.
proc views::delay_groups {pin related group figures slews template_name period} {
  variable loads
  variable late_derate
  variable early_derate
  set lines {}
  foreach side {late early} min_max {max min} derate [list $late_derate $early_derate] \
          condition {"test_mode | !test_mode" "!test_mode | test_mode"} {
    lappend lines "      timing() \{" "        related_pin : \"$related\";"
    if {[dict get $group sense] ne ""} {
      lappend lines "        timing_sense : [dict get $group sense];"
    }
    lappend lines "        timing_type : [dict get $group type];" "        when : \"$condition\";"
    foreach rf {rise fall} {
      set delays      {}
      set transitions {}
      foreach slew $slews {
        set delay_row {}
        set slew_row  {}
        foreach load $loads {
          set values [dict get $figures [list $slew $load] $pin]
          set slack  [dict get $values slack_${min_max}_$rf]
          set slope  [dict get $values slew_${min_max}_$rf]
          if {$slack eq "none" || $slope eq "none"} {
            views::error "$pin has no $min_max $rf path from $related at slew $slew and load $load"
          }
          set arrival [expr {$min_max eq "max" ? $period - $slack : $slack}]
          lappend delay_row [expr {$arrival / $derate}]
          lappend slew_row  $slope
        }
        lappend delays      $delay_row
        lappend transitions $slew_row
      }
      lappend lines {*}[views::table_2d 8 cell_$rf $template_name $slews $loads $delays]
      lappend lines {*}[views::table_2d 8 ${rf}_transition $template_name $slews $loads $transitions]
    }
    lappend lines "      \}"
  }
  return $lines
}

proc views::emit {template data no_arc reasons path} {
  variable clock_slews
  variable data_slews
  variable loads

  set template_lines [concat \
    [views::template_2d views_delay input_net_transition total_output_net_capacitance $clock_slews $loads] \
    [views::template_2d views_through input_net_transition total_output_net_capacitance $data_slews $loads] \
    [views::template_2d views_check related_pin_transition constrained_pin_transition $clock_slews $data_slews]]

  set out       {}
  set pin       ""
  set direction ""
  set skipping  0
  set templates_written 0
  set written   0
  foreach line [dict get $template lines] {
    if {!$templates_written && [regexp {^  (type|cell) \(} $line]} {
      lappend out {*}$template_lines
      set templates_written 1
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin $name
      set direction ""
      lappend out $line
      continue
    }
    if {$pin eq ""} {
      lappend out $line
      continue
    }
    if {[regexp {^      direction : ([a-z]+);$} $line -> value]} {
      set direction $value
    }
    if {$direction eq "output" && [regexp {^      capacitance : [-0-9.eE+]+;$} $line]} {
      lappend out "      capacitance : 0;"
      if {[info exists ::views::output_budget]} {
        lappend out "      max_capacitance : $::views::output_budget;"
      }
      continue
    }
    # The clock pin keeps its clock tree arcs; every other pin's arcs are
    # written anew.
    if {$pin ne "clk" && [regexp {^      timing\(\) \{$} $line]} {
      set skipping 1
      continue
    }
    if {$skipping} {
      if {[regexp {^      \}$} $line]} { set skipping 0 }
      continue
    }
    if {[regexp {^    \}$} $line]} {
      if {$pin ne "clk"} {
        lappend out {*}[views::pin_groups $pin $direction $template $data $no_arc $reasons]
      }
      incr written
      set pin ""
    }
    lappend out $line
  }
  if {!$templates_written} {
    views::error "the template has no cell group"
  }

  set channel [open $path w]
  puts -nonewline $channel [join $out \n]
  close $channel
  return $written
}

proc views::pin_groups {pin direction template data no_arc reasons} {
  variable clock_slews
  variable data_slews
  if {$pin in $no_arc} {
    return [list "      /* no arc: [dict get $reasons $pin] */"]
  }
  set lines {}
  if {$direction eq "input"} {
    if {[dict exists $data checks [list [lindex $clock_slews 0] [lindex $data_slews 0]] $pin]} {
      lappend lines {*}[views::check_groups $pin $data]
    }
    return $lines
  }
  if {$direction ne "output" || ![dict exists $template arcs $pin]} {
    return $lines
  }
  set period [dict get $data period]
  dict for {key group} [dict get $template arcs $pin] {
    lassign $key related type
    switch -- $type {
      rising_edge {
        if {$related ne "clk"} {
          views::error "$pin has a rising_edge arc from $related"
        }
        lappend lines {*}[views::delay_groups $pin $related $group [dict get $data arrivals] \
                            $clock_slews views_delay $period]
      }
      combinational {
        lappend lines {*}[views::delay_groups $pin $related $group [dict get $data through] \
                            $data_slews views_through $period]
      }
      default {
        views::error "$pin has a template arc of type $type"
      }
    }
  }
  return $lines
}

# ------------------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------------------

# no_arc is a dict of port name to the reason that it has no arc, and reload
# a script that reads the design's parasitics again.
proc views::write {library path no_arc_reasons reload} {
  set views::reload $reload
  set template_path $path.template
  write_timing_model -library_name $library $template_path
  set template [views::read_template $template_path]
  set no_arc   [dict keys $no_arc_reasons]
  set data     [views::measure $template $no_arc]
  set pins     [views::emit $template $data $no_arc $no_arc_reasons $path]
  file delete $template_path
  puts "liberty view $path: $pins pins"
}
