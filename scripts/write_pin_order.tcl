# The place along an edge counts from 1, west to east on the north and south edges and south to north on
# the west and east edges, as the pin file lists buses.
proc write_pin_order {file_name source} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "$name has [llength $boxes] pin shapes, one expected"
    }
    set box [lindex $boxes 0]

    # The edge is the die edge that the shape touches
    set edges {}
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[llength $edges] != 1} {
      error "$name touches the die edges {$edges}, exactly one expected"
    }
    set edge [lindex $edges 0]

    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set along [expr {$edge in {north south} ? $x : $y}]
    lappend pins [list $edge $along $name [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }

  set out [open $file_name w]
  puts $out "# pin order of [$block getName] from $source"
  puts $out [format "# die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  puts $out "# port edge place layer x y"
  set count 0
  foreach edge {north south west east} {
    set place 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin - - name layer x y
      puts $out [format "%s %s %d %s %.3f %.3f" $name $edge [incr place] $layer $x $y]
      incr count
    }
  }
  close $out
  puts "pin order: $count pins written to $file_name"
}
