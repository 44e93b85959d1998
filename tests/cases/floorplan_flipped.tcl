# deliberate test bug: the second SRAM of the west pair turns its pins inward, and llr_valid moves to the south edge
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [list $inst [[$inst getBBox] xMin]] }
}
set second [lindex [lsort -integer -index 1 $srams] 1 0]
$second setPlacementStatus PLACED
$second setOrient R0
$second setPlacementStatus FIRM

set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
place_pin -pin_name llr_valid -layer M5 -location [list $x 0] -pin_size {0.024 0.2}

write_db $::env(BAD_ODB)
