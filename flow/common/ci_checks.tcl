# ==============================================================================
# ci_checks.tcl : constraint, macro and supply checks of a placed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Any message while the SDC is read, such as a get_ports that matches
# nothing, fails the check.
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(CHECK_SDC)} sdc_result]
set sdc_log [utl::redirectStringEnd]
if {$sdc_error} {
  fail "$::env(CHECK_SDC) does not read: $sdc_result"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "$::env(CHECK_SDC): $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set reported 0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning|^Error} $line]} {
    fail "check_setup: $line"
    set reported 1
  }
}
if {$reported} {
  puts $setup_log
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "macro $name covers row [$row getName]"
      break
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

# Standard cells are not legal yet, so only the grid itself and the macros
# are checked for connection here.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]] == 0} {
    fail "supply [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} result]} {
    fail "supply [$net getName]: $result"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "CI CHECKS FAILED: $failures findings on $::env(CHECK_DB) with $::env(CHECK_SDC)"
  exit 1
}
puts "CI CHECKS PASSED: $::env(CHECK_DB) with $::env(CHECK_SDC)"
