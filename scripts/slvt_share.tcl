# ==============================================================================
# slvt_share.tcl : SLVT share of standard cells per level
# ==============================================================================

set limit_pct 32.0
set failures  0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# ------------------------------------------------------------------------------
# Cell count of one database
# ------------------------------------------------------------------------------

# Fill, decap and tap cells are left out, and so are macros and hardened
# blocks. Every other instance is a standard cell, tie cells included.
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  set counts [dict create name [$block getName] cells 0 slvt 0 physical 0 blocks {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict lappend counts blocks $name
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  return $counts
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
}

proc show {label cells slvt} {
  puts [format "%-24s %8d %8d %7.2f %%" $label $cells $slvt [share $slvt $cells]]
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

set levels {}
foreach {level variable} {partition SLVT_PART_DB top SLVT_TOP_DB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable names no $level database"
    continue
  }
  set path $::env($variable)
  if {![file exists $path]} {
    fail "$level database $path is missing"
    continue
  }
  if {[catch {dict set levels $level [count_cells $path]} message]} {
    fail "$level database $path cannot be read: $message"
    continue
  }
  puts "$level: $path"
}

puts ""
puts [format "%-24s %8s %8s %9s" level cells SLVT share]

dict for {level counts} $levels {
  set cells [dict get $counts cells]
  set slvt  [dict get $counts slvt]
  show [dict get $counts name] $cells $slvt
  if {$cells == 0} {
    fail "$level database has no standard cells"
  } elseif {[share $slvt $cells] > $limit_pct} {
    fail [format "%s SLVT share %.2f %% is over %.0f %%" $level [share $slvt $cells] $limit_pct]
  }
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

# The partition counts once for every copy that the top database holds.
set whole_pct ""
if {[dict exists $levels partition] && [dict exists $levels top]} {
  set partition [dict get $levels partition]
  set top       [dict get $levels top]
  set copies    [llength [lsearch -all -exact [dict get $top blocks] [dict get $partition name]]]
  if {$copies == 0} {
    fail "the top holds no instance of [dict get $partition name]"
  }
  set cells     [expr {[dict get $top cells] + $copies * [dict get $partition cells]}]
  set slvt      [expr {[dict get $top slvt]  + $copies * [dict get $partition slvt]}]
  show "whole ($copies partitions)" $cells $slvt
  set whole_pct [format %.2f [share $slvt $cells]]
  if {$whole_pct > $limit_pct} {
    fail "whole-design SLVT share $whole_pct % is over [format %.0f $limit_pct] %"
  }
} else {
  fail "the whole design needs both levels"
}

puts ""
puts [format "fill, decap and tap cells left out: %s" \
  [join [lmap level [dict keys $levels] {format "%s %d" $level [dict get $levels $level physical]}] ", "]]
dict for {level counts} $levels {
  puts [format "FIGURE slvt_share_%s_pct %.2f" $level [share [dict get $counts slvt] [dict get $counts cells]]]
}
if {$whole_pct ne ""} {
  puts "FIGURE slvt_share_pct $whole_pct"
}

if {$failures > 0} {
  puts "SLVT SHARE FAIL ($failures failures, limit [format %.0f $limit_pct] %)"
  exit 1
}
puts "SLVT SHARE PASS (limit [format %.0f $limit_pct] %)"
exit 0
