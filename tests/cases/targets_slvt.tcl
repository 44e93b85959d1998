# deliberate test bug: a third of the logic cells move to their SLVT twins, above the 28% share
read_db $::env(TARGETS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend cells $inst
}

set wanted [expr {[llength $cells] / 3}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  if {[$inst swapMaster $twin]} { incr swapped }
}
puts "$swapped of [llength $cells] cells swapped to SLVT"

write_db $::env(BAD_ODB)
