# ==============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# ==============================================================================

# Only DFFHQN flops are swapped. The reset synchronizers use flops with an
# asynchronous reset, which have no scan twin, and the clock gates are ICG
# cells, so both stay as they are.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "port scan_en drives no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} { dict incr kept $master }
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "no scan flop SDFH${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  # The scan flop has two more pins, so it replaces the flop under the same
  # name rather than by swapMaster.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }

  # Until the chains are stitched, each flop shifts its own output back in.
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 924 "$swapped flops swapped to scan flops"
dict for {master count} $kept {
  utl::info FLW 925 "$count $master left as they are"
}
