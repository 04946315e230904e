# ==============================================================================
# hold_classes.tcl : hold buffers of a database by endpoint class
# ==============================================================================

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  puts "FAIL: HOLD_DB is not set or missing"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Sinks behind a hold buffer, through further buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[sinks $output] }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  return $found
}

# Whether a net is driven from an input port, through buffers
proc from_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Classes
set classes {port_input scan_input sram_input output other}
foreach class $classes { set count($class) 0 }
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set kinds {}
  foreach sink [sinks $output] {
    if {$sink eq "port"} { lappend kinds output; continue }
    set master [[$sink getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
      lappend kinds sram_input
    } elseif {[[$sink getMTerm] getName] eq "SI"} {
      lappend kinds scan_input
    } else {
      lappend kinds other
    }
  }
  if {[from_port $input] && "scan_input" ni $kinds} {
    set class port_input
  } elseif {"scan_input" in $kinds} {
    set class scan_input
  } elseif {"sram_input" in $kinds} {
    set class sram_input
  } elseif {"output" in $kinds} {
    set class output
  } else {
    set class other
  }
  incr count($class)
}

puts [format "%-12s %6s" class buffers]
foreach class $classes {
  puts [format "%-12s %6d" $class $count($class)]
}
puts [format "%-12s %6d" total $total]
