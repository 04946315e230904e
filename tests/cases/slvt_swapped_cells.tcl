# ==============================================================================
# slvt_swapped_cells.tcl : bad partition database, half the cells SLVT
# ==============================================================================

read_db $::env(GOOD_DB)

set db      [ord::get_db]
set swapped 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_L$} $name -> stem] || [string match TAPCELL* $name]} continue
  incr index
  set twin [$db findMaster ${stem}_SL]
  if {$index % 2 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(BAD_DB)
