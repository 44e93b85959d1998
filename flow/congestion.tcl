# ROUTING DEMAND FROM THE GUIDES
# Each guide box that spans more than one gcell is one wire. It adds one to every bin that it runs through on its layer, and the bins
# are compared with the tracks that the layer has across a bin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(2.16 * $dbu)}]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]
set tech [ord::get_db_tech]
set demand [dict create]
set crossings [dict create]

# SRAM walls, as x spans of each back-to-back pair
set walls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend walls [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set walls [lsort -integer -index 0 $walls]
set pairs {}
foreach {west east} $walls {
  lappend pairs [list [lindex $west 0] [lindex $east 1]]
}

foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    # Pin access patches cover one gcell and carry no wire across it
    if {[$box dx] == [$box dy]} continue
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set row [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
      for {set column [expr {[$box xMin] / $bin}]} {$column <= ([$box xMax] - 1) / $bin} {incr column} {
        dict incr demand "$layer $column $row"
      }
      foreach pair $pairs {
        if {[$box xMin] <= [lindex $pair 0] && [$box xMax] >= [lindex $pair 1]} { dict incr crossings "$layer $pair" }
      }
    } else {
      set column [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}]
      for {set row [expr {[$box yMin] / $bin}]} {$row <= ([$box yMax] - 1) / $bin} {incr row} {
        dict incr demand "$layer $column $row"
      }
    }
  }
}

# Tracks of each layer across one bin
set out [open $flow_dir/groute/demand.txt w]
puts $out [format "die %.3f %.3f bin %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] [expr {$bin / double($dbu)}]]
foreach pair $pairs {
  puts $out [format "wall %.3f %.3f" [expr {[lindex $pair 0] / double($dbu)}] [expr {[lindex $pair 1] / double($dbu)}]]
}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  puts $out [format "tracks %s %.2f" $layer_name [expr {double($bin) / [$layer getPitch]}]]
}
dict for {key wires} $demand {
  puts $out "$key $wires"
}
close $out

# M6 OVER THE WALLS
# Horizontal wires that cross a whole pair of walls, against the M6 tracks over the SRAM height
set report [open $flow_dir/groute/walls.rpt w]
set sram_height [expr {84.0 * $dbu}]
set m6_tracks [expr {int($sram_height / [[$tech findLayer M6] getPitch])}]
puts $report [format "%-22s %8s %8s %8s" "wall pair x (um)" "M6 wires" "tracks" "use %"]
foreach pair $pairs {
  set wires [expr {[dict exists $crossings "M6 $pair"] ? [dict get $crossings "M6 $pair"] : 0}]
  puts $report [format "%9.1f to %9.1f %8d %8d %8.1f" [expr {[lindex $pair 0] / double($dbu)}] \
    [expr {[lindex $pair 1] / double($dbu)}] $wires $m6_tracks [expr {100.0 * $wires / $m6_tracks}]]
}
close $report
puts [read [open $flow_dir/groute/walls.rpt]]
exec python3 flow/congestion.py $flow_dir/groute/demand.txt $flow_dir/groute/congestion.rpt $flow_dir/groute/congestion.png 2400
