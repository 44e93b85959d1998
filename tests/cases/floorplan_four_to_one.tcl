# deliberate test bug: the die is redrawn at 4:1 with the same area, and the core keeps its margin inside it
source flow/config.tcl
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy]}]
set height [expr {round(sqrt($area / 4.0))}]
set width [expr {round(4.0 * $height)}]
$block setDieArea [odb::new_Rect 0 0 $width $height]

set margin [expr {round($core_margin * $dbu)}]
$block setCoreArea [odb::new_Rect $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "die %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

write_db $::env(BAD_ODB)
