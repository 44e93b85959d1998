# PIN ORDER
# Each line of the pin file names an edge, a span (a region or the whole edge) and a port or a bus
# with its bits in the order they are placed.
set edge_pins [dict create]
set pin_span [dict create]
set in [open $pin_file]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line edge span port
  dict set pin_span $edge $span
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend edge_pins $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend edge_pins $edge $port
  }
}
close $in

# Every port must be in the file exactly once
set listed {}
dict for {edge pins} $edge_pins { lappend listed {*}$pins }
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set missing {}
foreach port $ports {
  if {$port ni $listed} { lappend missing $port }
}
set extra {}
foreach pin $listed {
  if {$pin ni $ports} { lappend extra $pin }
}
if {[llength $missing] || [llength $extra] || [llength $listed] != [llength [lsort -unique $listed]]} {
  error "pin file and ports differ: missing {$missing} extra {$extra}"
}

# PLACEMENT
# Pins are spread evenly over their span and snapped to the tracks of their layer. Layers alternate
# pin by pin, so that neighbouring pins leave on different layers.
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set pin_depth 0.3
set pin_end_margin 3.0
set pin_min_pitch 0.192

proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [list [um [lindex [$grid getGridPatternY 0] 0]] [um [lindex [$grid getGridPatternY 0] 2]]]
  }
  return [list [um [lindex [$grid getGridPatternX 0] 0]] [um [lindex [$grid getGridPatternX 0] 2]]]
}

dict for {edge pins} $edge_pins {
  set span [dict get $pin_span $edge]
  if {$edge in {north south}} {
    if {$span eq "edge"} {
      set low [expr {$die_x0 + $pin_end_margin}]
      set high [expr {$die_x1 - $pin_end_margin}]
    } else {
      lassign [dict get $region_box $span] low - high -
      # A region too narrow for its pins lends them room on both sides
      set need [expr {[llength $pins] * $pin_min_pitch}]
      if {$high - $low < $need} {
        set middle [expr {($low + $high) / 2}]
        set low [expr {max($die_x0 + $pin_end_margin, $middle - $need / 2)}]
        set high [expr {$low + $need}]
      }
    }
  } else {
    set low [expr {$die_y0 + $pin_end_margin}]
    set high [expr {$die_y1 - $pin_end_margin}]
  }
  set layers [dict get $pin_layers $edge]
  set count [llength $pins]
  set pitch [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [track_grid $layer] origin step
    set along [expr {$low + ($index + 0.5) * $pitch}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      north { set location [list $along [expr {$die_y1 - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      south { set location [list $along [expr {$die_y0 + $pin_depth / 2}]]; set size [list $width $pin_depth] }
      west  { set location [list [expr {$die_x0 + $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      east  { set location [list [expr {$die_x1 - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pins: %d on the %s edge, %.3f um apart" $count $edge $pitch]
}
