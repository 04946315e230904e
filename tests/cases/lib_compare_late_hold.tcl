# ==============================================================================
# lib_compare_late_hold.tcl : bad view, every early table replaced by the late
# ==============================================================================

# Every clock-to-output and combinational arc of a good view comes twice, a
# late group (when "test_mode | !test_mode") and then an early one (when
# "!test_mode | test_mode"). This bad view gives each early group the late
# group's delay values, as a view whose hold uses the latest path does.
# GOOD_LIB is read and BAD_LIB written.

set channel [open $::env(GOOD_LIB)]
set lines   [split [read $channel] \n]
close $channel

set pin    ""
set side   ""
set late   {}
set output {}
set copied 0
set index  0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  incr index
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set side ""
  } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
    set side ""
  } elseif {[regexp {^        when : "test_mode \| !test_mode";$} $line]} {
    set side late
  } elseif {[regexp {^        when : "!test_mode \| test_mode";$} $line]} {
    set side early
  } elseif {$side ne "" && [regexp {^        (cell_rise|cell_fall)\(} $line -> table]} {
    # A table runs from its opening line to the line that closes it.
    set body {}
    while {$index < [llength $lines]} {
      set next [lindex $lines $index]
      incr index
      lappend body $next
      if {[regexp {^        \}$} $next]} break
    }
    set key [list $pin $related $table]
    lappend output $line
    if {$side eq "late"} {
      dict set late $key $body
      lappend output {*}$body
    } elseif {[dict exists $late $key]} {
      lappend output {*}[dict get $late $key]
      incr copied
    } else {
      puts "FAIL: early $table of $pin from $related has no late table before it"
      exit 1
    }
    continue
  }
  lappend output $line
}
if {$copied == 0} {
  puts "FAIL: no early table found in $::env(GOOD_LIB)"
  exit 1
}

set channel [open $::env(BAD_LIB) w]
puts -nonewline $channel [join $output \n]
close $channel
puts "$copied early delay tables given the late values in $::env(BAD_LIB)"
