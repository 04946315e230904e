# ==============================================================================
# lib_compare.tcl : top Liberty model against flat timing, per port
# ==============================================================================

set failures 0
set top      chubut_dm

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc give_up {message} {
  fail $message
  puts "LIB COMPARE FAIL (did not run)"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

# One corner and one side per session. The flat side writes its slacks, and
# the model side reads them back and gives the verdict.
set side [setting LIB_COMPARE_SIDE]
if {$side ni {flat model}} {
  give_up "side $side is neither flat nor model"
}
set corner [setting LIB_COMPARE_CORNER]
if {$corner ni {slow fast}} {
  give_up "corner $corner is neither slow nor fast"
}
set mode [setting LIB_COMPARE_MODE]
if {$mode ni {func shift}} {
  give_up "mode $mode is neither func nor shift"
}
set run    "$mode mode, $corner corner"
set folder [setting LIB_COMPARE_DIR]
set sdc    [setting LIB_COMPARE_SDC]
file mkdir $folder
set stem        [file join $folder ${mode}_$corner]
set flat_slacks ${stem}_flat.slacks
set own_slacks  ${stem}_$side.slacks
set own_report  ${stem}_$side.rpt
file delete -force $own_slacks $own_report

# The AXI ports are timed on axi_clk in func. In shift only the scan ports
# are compared, as the shift SDC times the rest only for the chains.
set axi_pattern  {s_axi_*}
set scan_pattern {scan_*}

# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------

# Netlists, libraries and parasitics are read as for the flat timing check.
if {$side eq "flat"} {
  set inputs [list [setting LIB_COMPARE_PART_NETLIST] [setting LIB_COMPARE_TOP_NETLIST] \
                   [setting LIB_COMPARE_TOP_SPEF] [setting LIB_COMPARE_PART_SPEF] $sdc]
  foreach path [concat [setting LIB_COMPARE_LIBS] $inputs] {
    if {![file exists $path]} {
      give_up "$path is missing"
    }
  }

  foreach library $::env(LIB_COMPARE_LIBS) {
    read_liberty $library
  }
  foreach netlist [list $::env(LIB_COMPARE_PART_NETLIST) $::env(LIB_COMPARE_TOP_NETLIST)] {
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
  read_spef $::env(LIB_COMPARE_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $::env(LIB_COMPARE_PART_SPEF)
  }
  set sdc_read $sdc
}

# ------------------------------------------------------------------------------
# Model in its wrapper
# ------------------------------------------------------------------------------

# The wrapper is written from the model's own pin list, every pin to a port
# of the same name.
if {$side eq "model"} {
  set model [setting LIB_COMPARE_MODEL]
  foreach path [list $model $sdc $flat_slacks] {
    if {![file exists $path]} {
      give_up "$path is missing"
    }
  }
  if {[catch {read_liberty $model} message]} {
    give_up "$model cannot be read: $message"
  }
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} {
    give_up "[file tail $model] holds [llength $cells] cells named $top, not 1"
  }

  set names        {}
  set declarations {}
  set connections  {}
  set iterator [[lindex $cells 0] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port      [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output} || [$port is_bundle]} {
      give_up "model pin [get_name $port] is a $direction [expr {[$port is_bundle] ? "bundle" : "pin"}]"
    }
    if {[$port is_bus]} {
      if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$} [$port bus_name] -> name msb lsb]} {
        give_up "unparsed model bus [$port bus_name]"
      }
      lappend declarations "  $direction \[$msb:$lsb\] $name;"
    } else {
      set name [get_name $port]
      if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        give_up "unparsed model pin $name"
      }
      lappend declarations "  $direction $name;"
    }
    lappend names       $name
    lappend connections "    .$name\($name\)"
  }
  $iterator finish
  if {[llength $names] == 0} {
    give_up "the model $top has no pins"
  }

  set wrapper [file join $folder ${top}_wrapper_${mode}_$corner.v]
  set channel [open $wrapper w]
  puts $channel "// Written by scripts/lib_compare.tcl from [file tail $model]"
  puts $channel "module ${top}_wrapper ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $top u_model ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  if {[catch {read_verilog $wrapper; link_design ${top}_wrapper} message]} {
    give_up "the wrapper does not link: $message"
  }

  # The model holds no AXI clock gate, so axi_clk has no pin to be defined
  # on. Its definition is dropped and its other uses name clk, on which the
  # model carries the s_axi_* arcs.
  set channel [open $sdc]
  set text    [read $channel]
  close $channel
  set edits [list \
    {create_generated_clock -name axi_clk [^\n]*\\\n[^\n]*\n} {}                   1 \
    {\{clk axi_clk\}}                                         {clk}                2 \
    {at_mean_arrival axi_clk}                                 {at_mean_arrival clk} \
      [expr {$mode eq "func" ? 1 : 0}]]
  foreach {pattern replacement expected} $edits {
    set count [regsub -all -- $pattern $text $replacement text]
    if {$count != $expected} {
      give_up "[file tail $sdc] has $count matches of \"$pattern\", not $expected, so the model-side copy cannot be made"
    }
  }
  foreach line [split $text \n] {
    if {![regexp {^\s*#} $line] && [regexp {axi_clk(?![A-Za-z0-9_])} $line]} {
      give_up "[file tail $sdc] still names axi_clk after the edits: [string trim $line]"
    }
  }
  set sdc_read [file join $folder ${top}_model_${mode}_$corner.sdc]
  set channel [open $sdc_read w]
  puts $channel "# Written by scripts/lib_compare.tcl from [file tail $sdc] for the model side"
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Constraints and port conditions
# ------------------------------------------------------------------------------

# The model was written without input drivers and with scan_en free, and both
# sides are read the same way. The clocks stay ideal while the SDC is read, so
# that at_mean_arrival gives the port delays no reference pin.
unset -nocomplain ::env(FLOW_SCAN_PATHS_TIMED)
set ::clock_tree_built 0

rename ::set_driving_cell ::compare_set_driving_cell
proc ::set_driving_cell {args} {}
set read_error [catch {read_sdc $sdc_read} message]
rename ::set_driving_cell ""
rename ::compare_set_driving_cell ::set_driving_cell
if {$read_error} {
  give_up "[file tail $sdc_read] cannot be read: $message"
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
if {$mode eq "shift" && $side eq "flat"} {
  source [file join [file dirname [info script]] axi_clock_latency.tcl]
  if {[catch {axi_clock_latency} message]} {
    give_up $message
  }
}

# Every port gets 0 ps on its clock at both sides, because the model's arcs
# count from the clk pin while the SDC's delays count from the mean register
# arrival, and scan_en has no delay in the SDC although the model times it.
# The SDC's loads, exceptions and uncertainty stay as they are.
#
# In func the AXI ports count from axi_clk on the flat side. The model has
# no AXI clock, and its AXI arcs count from clk, so on the model side they
# get the multicycle paths that the integration notes give the chip: setup
# on the second clk edge, hold on the launching edge. Those are the AXI
# clock's two-cycle relation when the chip launches and captures on the
# edges where axi_clk_en opens the gate.
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
set axi_inputs  [get_ports -quiet -filter "direction == input"  $axi_pattern]
set axi_outputs [get_ports -quiet -filter "direction == output" $axi_pattern]
if {[llength $axi_inputs] == 0 || [llength $axi_outputs] == 0} {
  give_up "no AXI input or output matches $axi_pattern"
}
set clk_inputs  {}
set clk_outputs {}
foreach port [all_inputs -no_clocks] {
  if {$mode eq "shift" || ![string match $axi_pattern [get_full_name $port]]} { lappend clk_inputs $port }
}
foreach port [all_outputs] {
  if {$mode eq "shift" || ![string match $axi_pattern [get_full_name $port]]} { lappend clk_outputs $port }
}
set_input_delay  0 -clock clk $clk_inputs
set_output_delay 0 -clock clk $clk_outputs
if {$mode eq "func"} {
  if {$side eq "flat"} {
    # The chip's AXI clock edges lie on clk's edges at the clk port, so the
    # AXI clock's latency up to its gate, which OpenSTA would add to each
    # port delay on axi_clk as source latency, is left out.
    set_input_delay  0 -clock axi_clk -source_latency_included $axi_inputs
    set_output_delay 0 -clock axi_clk -source_latency_included $axi_outputs
  } else {
    # The lines of the integration notes, Section 6.4, on the view's pins.
    set_input_delay  0 -clock clk $axi_inputs
    set_output_delay 0 -clock clk $axi_outputs
    set view_inputs  [get_pins -filter "direction == input"  u_model/$axi_pattern]
    set view_outputs [get_pins -filter "direction == output" u_model/$axi_pattern]
    set_multicycle_path 2 -setup -to      $view_inputs
    set_multicycle_path 1 -hold  -to      $view_inputs
    set_multicycle_path 2 -setup -through $view_outputs
    set_multicycle_path 1 -hold  -through $view_outputs
  }
}

# A port path has no launching or capturing register outside the block, so
# it has no clock path in common with the block's. OpenSTA would still give
# the AXI ports a reconvergence credit on the flat side, for the clock path
# up to the AXI clock gate that axi_clk's source latency stands for (27 ps at
# SS), so the credit is turned off on both sides.
set sta_crpr_enabled 0

# The SRAM copies get the derate of the flat timing check.
if {$side eq "flat"} {
  set memories [get_lib_cells -quiet */fakeram_256x64]
  if {[llength $memories] == 0} {
    give_up "no Liberty cell fakeram_256x64 among LIB_COMPARE_LIBS"
  }
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late  1.10 -cell_delay -cell_check $memories
}

# ------------------------------------------------------------------------------
# Slack at every port
# ------------------------------------------------------------------------------

# A port's slack is the worst of every path that starts at an input or ends
# at an output. Clock ports, ports that are held at a constant and ports that
# connect to nothing carry no arc and are only classed. OpenSTA gives the last
# two a slack of 0 rather than none.
set channel [open $own_slacks w]
puts $channel "# port slacks, $side side, $run (ps)"
set ports {}
foreach port [get_ports *] {
  set name      [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    give_up "port $name is $direction"
  }
  set pin [sta::find_pin $name]
  set net [[$pin term] net]
  if {[sta::is_clock_src $pin]} {
    set class clock
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set class held
  } elseif {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    set class open
  } else {
    set class timed
  }
  dict set own $name direction $direction
  dict set own $name class     $class
  foreach check {setup hold} property {slack_max slack_min} {
    set value none
    if {$class eq "timed"} {
      set slack [get_property $port $property]
      if {$slack ne "INF"} {
        if {![string is double -strict $slack] || $slack > 1e20} {
          give_up "unreadable $check slack at $name: $slack"
        }
        set value [format %.2f $slack]
      }
    }
    dict set own $name $check $value
  }
  puts $channel [format "%-24s %-6s %-5s %9s %9s" $name $direction $class \
    [dict get $own $name setup] [dict get $own $name hold]]
  lappend ports $name
}
close $channel
if {[llength $ports] == 0} {
  give_up "the $side design has no ports"
}

# Port groups are buses under one name. The worst path of every group goes
# to the report for reading.
set groups {}
foreach name $ports {
  regsub {\[[0-9]+\]$} $name {[*]} group
  dict lappend groups $group $name
}
close [open $own_report w]
foreach group [lsort -dictionary [dict keys $groups]] {
  foreach check {setup hold} delay {max min} {
    set timed {}
    foreach name [dict get $groups $group] {
      if {[dict get $own $name $check] ne "none"} {
        lappend timed [list $name [dict get $own $name $check]]
      }
    }
    if {[llength $timed] == 0} continue
    set worst [lindex [lsort -real -index 1 $timed] 0 0]
    set option [expr {[dict get $own $worst direction] eq "input" ? "-from" : "-to"}]
    sta::redirect_file_append_begin $own_report
    report_checks $option [get_ports $worst] -path_delay $delay -format full_clock_expanded \
      -fields {slew capacitance} -digits 1
    sta::redirect_file_end
  }
}
puts "$side slacks of [llength $ports] ports in $own_slacks, worst paths in $own_report"

if {$side eq "flat"} {
  puts "LIB COMPARE FLAT SIDE DONE ($run)"
  exit 0
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# The model's tables hold the design's delays at ideal input slew and are
# indexed by output load alone, so at the SDC's 10 fF an output can drift only
# by the interpolation and by its port wire's resistance against that load,
# which stays below 5 ps where the output buffer sits at its pin.
set tolerance 5.0

set channel [open $flat_slacks]
set number 0
set value_pattern {(none|-?[0-9]+\.[0-9]+)}
foreach line [split [read $channel] \n] {
  incr number
  if {$line eq "" || [string match "#*" $line]} continue
  if {![regexp "^(\\S+)\\s+(input|output)\\s+(timed|clock|held|open)\\s+$value_pattern\\s+$value_pattern\$" $line \
          -> name direction class setup hold]} {
    close $channel
    give_up "unparsed line $number of [file tail $flat_slacks]: $line"
  }
  dict set flat $name [dict create direction $direction class $class setup $setup hold $hold]
}
close $channel
if {![info exists flat]} {
  give_up "[file tail $flat_slacks] holds no port"
}

# Besides clock, held and open ports, only the model's supply pins and the
# ports whose pin group in the model says why it has no arc may carry none.
set supply_pins {VDD VSS}
set untimed     {}
set no_arc      {}
set with_arcs   {}
set channel [open $model]
set pin_name ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} continue
  if {$pin_name ne "" && [regexp {/\* no arc: (.*) \*/} $line -> reason]} {
    dict set no_arc $pin_name $reason
  }
  if {$pin_name ne "" && [regexp {^\s*timing\(\)} $line]} {
    dict set with_arcs $pin_name 1
  }
}
close $channel
set not_compared {}
set not_compared_groups {}
set no_arc_rows  {}

foreach name [lsort -dictionary [dict keys $flat]] {
  if {![dict exists $own $name]} {
    fail "port $name of the design is missing from the model"
  }
}
set compared {}
set worst_difference 0.0
set worst_port       ""
foreach name $ports {
  set class [dict get $own $name class]
  if {![dict exists $flat $name]} {
    if {$name in $supply_pins && [dict get $own $name setup] eq "none" && [dict get $own $name hold] eq "none"} {
      lappend untimed "$name (model supply pin)"
      continue
    }
    fail "model pin $name is not a port of the design"
    continue
  }
  if {[dict get $flat $name direction] ne [dict get $own $name direction]} {
    fail "port $name is an [dict get $flat $name direction] of the design and an [dict get $own $name direction] of the model"
    continue
  }
  # A port that the design holds or leaves open has no arc in the model
  # either, although the model cannot tell why.
  set flat_class [dict get $flat $name class]
  set model_arcs [expr {[dict get $own $name setup] ne "none" || [dict get $own $name hold] ne "none"}]
  if {$flat_class in {held open} && $class eq "timed" && !$model_arcs} {
    lappend untimed "$name ($flat_class)"
    continue
  }
  if {$flat_class ne $class} {
    fail "port $name is $flat_class in the design and $class in the model"
    continue
  }
  if {$class ne "timed"} {
    lappend untimed "$name ($class)"
    continue
  }
  if {$mode eq "shift" && ![string match $scan_pattern $name]} {
    lappend not_compared $name
    regsub {\[[0-9]+\]$} $name {[*]} group_name
    dict set not_compared_groups $group_name 1
    continue
  }
  # A port without arc must have its reason in the model and a path on the
  # flat side, which the report gives with the reason.
  # The model side may still show a path to such a pin, which an SDC bound
  # from the port ends there, so the model's own text is read instead.
  if {[dict exists $no_arc $name]} {
    if {[dict exists $with_arcs $name]} {
      fail "port $name has arcs in the model, which says it has none"
    } elseif {[dict get $flat $name setup] eq "none" && [dict get $flat $name hold] eq "none"} {
      fail "port $name has no path on the flat side either, so its reason is not borne out"
    } else {
      dict set no_arc_rows $name [list [dict get $flat $name setup] [dict get $flat $name hold]]
    }
    continue
  }
  set timed 0
  foreach check {setup hold} {
    set flat_value  [dict get $flat $name $check]
    set model_value [dict get $own $name $check]
    if {$flat_value eq "none" && $model_value eq "none"} continue
    incr timed
    if {$flat_value eq "none" || $model_value eq "none"} {
      fail "$name $check arc on the [expr {$flat_value eq "none" ? "model" : "flat"}] side only"
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    dict set compared $name $check $difference
    if {$worst_port eq "" || abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_port       "$name $check"
    }
  }
  if {$timed == 0} {
    fail "port $name has no arc on either side"
  }
}
if {[dict size $compared] == 0} {
  give_up "no port has an arc on both sides"
}

# ------------------------------------------------------------------------------
# Table by port group
# ------------------------------------------------------------------------------

proc slack_text {value} {
  return [expr {$value eq "none" ? "-" : [format %.1f $value]}]
}

proc worst_of {slacks names check} {
  set worst none
  foreach name $names {
    if {![dict exists $slacks $name $check]} continue
    set value [dict get $slacks $name $check]
    if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

set table {}
lappend table "model [file tail $model] against flat timing, $run (ps, difference is model minus flat)"
lappend table ""
lappend table [format "%-18s %5s %-5s %9s %9s %10s  %s" group ports check flat model difference "at port"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set members {}
  foreach name [dict get $groups $group] {
    if {$name ni $not_compared && ![dict exists $no_arc_rows $name]} { lappend members $name }
  }
  if {[llength $members] == 0} continue
  foreach check {setup hold} {
    set flat_worst  [worst_of $flat $members $check]
    set model_worst [worst_of $own  $members $check]
    if {$flat_worst eq "none" && $model_worst eq "none"} continue
    set largest ""
    set outside 0
    set counted 0
    foreach name $members {
      if {![dict exists $compared $name $check]} continue
      set difference [dict get $compared $name $check]
      incr counted
      if {abs($difference) > $tolerance} { incr outside }
      if {$largest eq "" || abs($difference) > abs($largest)} {
        set largest $difference
        set largest_port $name
      }
    }
    if {$largest eq ""} {
      lappend table [format "%-18s %5d %-5s %9s %9s %10s" $group [llength $members] $check \
        [slack_text $flat_worst] [slack_text $model_worst] -]
      continue
    }
    lappend table [format "%-18s %5d %-5s %9s %9s %+10.1f  %s" $group [llength $members] $check \
      [slack_text $flat_worst] [slack_text $model_worst] $largest $largest_port]
    if {$outside > 0} {
      fail [format "%s %s: %d of %d ports differ by more than %.1f ps, worst %+.1f ps at %s" \
        $group $check $outside $counted $tolerance $largest $largest_port]
    }
  }
}
lappend table ""
dict for {name slacks} $no_arc_rows {
  lassign $slacks setup hold
  lappend table "no arc: $name, flat setup [slack_text $setup] hold [slack_text $hold]: [dict get $no_arc $name]"
}
if {[llength $not_compared]} {
  lappend table "not compared in shift ([llength $not_compared] ports): [join [lsort -dictionary [dict keys $not_compared_groups]] {, }]"
}
lappend table "not timed: [join $untimed {, }]"
lappend table [format "worst difference %+.1f ps (%s), tolerance %.1f ps" $worst_difference $worst_port $tolerance]
puts ""
puts [join $table \n]
puts ""

set channel [open ${stem}_table.txt w]
puts $channel [join $table \n]
close $channel

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts [format "FIGURE lib_compare_%s_%s_worst_ps %.1f" $mode $corner [expr {abs($worst_difference)}]]
if {$failures > 0} {
  puts "LIB COMPARE FAIL ($run, $failures failures)"
  exit 1
}
puts "LIB COMPARE PASS ($run)"
exit 0
