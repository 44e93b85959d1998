# A script sets eco_dir (its report folder) and rc_file (its layer values) before it sources this file.

# EXTRACTION
# The technology LEF has no via resistance, so the cut layers take it from the layer file. Extraction
# rewrites the wires that it reads and drops the router's patches, so a routed database is extracted in a
# session of its own, or after the session has written its database.
proc set_via_resistance {} {
  global rc_file
  set tech [ord::get_db_tech]
  set vias 0
  set stream [open $rc_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      [$tech findLayer $layer] setResistance [expr {1000.0 * $kohms}]
      incr vias
    }
  }
  close $stream
  if {$vias == 0} { error "no via resistance in $rc_file" }
}

proc extract {spef rules} {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}

# ESTIMATES OF CHANGED NETS
# A repair on a routed design keeps the extracted SPEF of every net that it leaves alone and estimates the
# nets that it makes or changes on Steiner trees with the layer file's signal wire values. The signal
# capacitance is scaled by 1.24, the ratio of routed to estimated wire capacitance on the data nets of the
# worst setup paths (scripts/probe_estimate.tcl). Unscaled estimates hide most of what the route loses.
# In a round that keeps the untouched nets' wires (CLOSURE_KEEP_WIRES=1), the router lays the changed nets
# around wires that stay, and their resistance per um comes out at two to three times that of a net routed
# in full (scripts/probe_routed_rc.py). The electrical repair, which builds the long crossbar nets, then
# takes the resistance scaled by 1.6, and a full route keeps the layer file's value. The timing repair
# always takes the layer file's value, because it resizes flops and every net of a resized cell is estimated
# anew. At 1.6 the scan-enable nets of a few resized flops fail thousands of endpoints.
set estimate_cap_scale 1.24
set estimate_res_scale [expr {[info exists ::env(CLOSURE_KEEP_WIRES)] && $::env(CLOSURE_KEEP_WIRES) ? 1.6 : 1.0}]
proc scale_signal_estimate {{res_scale ""}} {
  global rc_file estimate_cap_scale estimate_res_scale
  if {$res_scale eq ""} { set res_scale $estimate_res_scale }
  set stream [open $rc_file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> ohms farads]} {
    error "no signal wire values in $rc_file"
  }
  set_wire_rc -signal -resistance [expr {$ohms * $res_scale}] -capacitance [expr {$farads * $estimate_cap_scale}]
  puts [format "estimates: signal wires at %.5g per um (%.2f times %s) and %.5g per um (%.2f times %s)" \
    [expr {$ohms * $res_scale}] $res_scale $ohms \
    [expr {$farads * $estimate_cap_scale}] $estimate_cap_scale $farads]
}

# The SDC is read again after the SPEF, because its port budgets count from a reference pin that is picked
# at the registers' mean arrival when the SDC is read. Read with no wires, it picks a pin early at FF, and
# the hold repair then chases it on the west port paths.
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints
}

# COUNTS
proc report_counts {step} {
  global eco_dir
  set block [ord::get_db_block]
  set line [format "%-22s instances %7d  slew_pins %5d  setup_endpoints %5d  hold_endpoints %5d  setup_wns_ps %7.1f  hold_wns_ps %6.1f" \
    $step [llength [$block getInsts]] [sta::max_slew_violation_count] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [worst_path_slack max slow] [worst_path_slack min fast]]
  set out [open $eco_dir/counts.rpt a]
  puts $out $line
  close $out
  puts $line
}

# CHANGE TRACKING
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# A net loses its wire when its pins change or one of its cells is new, resized or moved. The nets of the
# cells beside a changed cell keep their wires, because taking them off costs much route time and does not
# prevent the DRT-1231 stops (LR-32).
proc unroute_changed {step} {
  global cells_before nets_before
  set block [ord::get_db_block]
  set changed_cells 0
  set touched [dict create]
  dict for {name cell} [cell_snapshot] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
    incr changed_cells
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  dict for {name pins} [net_snapshot] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set unrouted 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts [format "eco: %s: %d cells new, resized or moved; %d more nets lose their wires" $step $changed_cells $unrouted]
}

# ROUTER MARKERS BETWEEN ABUTTING CELLS
# A marker between the pins of two abutting cells, such as an M1 spacing at a MAJIxp5 output pin that ends
# 17 nm from the cell's edge, comes back in every route of that placement (LR-31). For each marker of the
# start's route whose two nets each have a pin, next to the marker, on one of two abutting cells of one
# row, that pair is parted by two sites. The cell with free sites on its far side moves away from the other.
# In a full stretch of row the cells on one side are pushed along to the nearest gap, on the side with
# fewer cells to move, at most 40; run 37 left such a pair abutting through five rounds.
# Any other marker is reported and left to the route. Fillers must be removed first.

# {cell shift ...}: the shifts that move inst by step (signed) and push its row neighbours ahead of it, or
# empty where a fixed cell, a macro or the core edge comes first or more than limit cells would move
proc push_in_row {inst step limit} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set row {}
  foreach other [$block getInsts] {
    set o [$other getBBox]
    if {[$o yMin] >= [$box yMax] || [$o yMax] <= [$box yMin]} continue
    if {$step > 0 ? [$o xMin] < [$box xMax] : [$o xMax] > [$box xMin]} continue
    lappend row [list $other [$o xMin] [$o xMax]]
  }
  set row [lsort -integer -index 1 $row]
  if {$step < 0} { set row [lreverse $row] }
  set shifts [list $inst $step]
  set front [expr {$step > 0 ? [$box xMax] + $step : [$box xMin] + $step}]
  foreach item $row {
    lassign $item other low high
    set overlap [expr {$step > 0 ? $front - $low : $high - $front}]
    if {$overlap <= 0} break
    if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] isBlock]} { return {} }
    set o [$other getBBox]
    if {[$o yMin] != [$box yMin] || [$o yMax] != [$box yMax]} { return {} }
    if {[llength $shifts] / 2 >= $limit} { return {} }
    set move [expr {$step > 0 ? $overlap : -$overlap}]
    lappend shifts $other $move
    set front [expr {$step > 0 ? $high + $move : $low + $move}]
  }
  if {$front < [$core xMin] || $front > [$core xMax]} { return {} }
  return $shifts
}
proc part_marked_cells {drc_file {sites 2}} {
  set block [ord::get_db_block]
  if {![file exists $drc_file]} { error "$drc_file, the start database's router report, is missing" }
  set stream [open $drc_file]
  set text [read $stream]
  close $stream
  set markers [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  set count [llength [regexp -all -inline {violation type:} $text]]
  if {[llength $markers] != 7 * $count} {
    error "$drc_file: [expr {[llength $markers] / 7}] of $count markers read"
  }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.1 * $dbu)}]
  set parted 0
  foreach {all sources x1 y1 x2 y2 layer} $markers {
    set where [format "(%.3f, %.3f) um on %s" $x1 $y1 $layer]
    set nets [lmap source $sources { expr {[regexp {^net:(.+)$} $source -> name] ? $name : [continue]} }]
    set box [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
      [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
    set pair {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set near {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set b [$inst getBBox]
        if {[$b xMin] <= [lindex $box 2] && [$b xMax] >= [lindex $box 0] && [$b yMin] <= [lindex $box 3] && [$b yMax] >= [lindex $box 1]} {
          lappend near $inst
        }
      }
      if {[llength [lsort -unique $near]] == 1} { lappend pair [lindex $near 0] }
    }
    if {[llength $nets] != 2 || [llength $pair] != 2 || [lindex $pair 0] eq [lindex $pair 1]} {
      puts "eco: router marker at $where between $sources: not two abutting cells, left to the route"
      continue
    }
    lassign [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $pair] left right
    set lb [$left getBBox]
    set rb [$right getBBox]
    if {[$lb yMin] != [$rb yMin] || [$lb xMax] != [$rb xMin] || [$left getPlacementStatus] ne "PLACED" || [$right getPlacementStatus] ne "PLACED"} {
      puts "eco: router marker at $where between [$left getName] and [$right getName]: not two abutting placed cells of one row, left to the route"
      continue
    }
    set step [expr {$sites * [[[$left getMaster] getSite] getWidth]}]
    set core [$block getCoreArea]
    set moved ""
    foreach {inst shift} [list $left [expr {-$step}] $right $step] {
      set b [$inst getBBox]
      set free [list [expr {$shift < 0 ? [$b xMin] + $shift : [$b xMax]}] [$b yMin] [expr {$shift < 0 ? [$b xMin] : [$b xMax] + $shift}] [$b yMax]]
      if {[lindex $free 0] < [$core xMin] || [lindex $free 2] > [$core xMax]} continue
      set taken 0
      foreach other [$block getInsts] {
        set o [$other getBBox]
        if {[$o xMin] < [lindex $free 2] && [$o xMax] > [lindex $free 0] && [$o yMin] < [lindex $free 3] && [$o yMax] > [lindex $free 1]} {
          set taken 1
          break
        }
      }
      if {$taken} continue
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      set moved [format "%s moves %d sites %s" [$inst getName] $sites [expr {$shift < 0 ? "left" : "right"}]]
      incr parted
      break
    }
    if {$moved eq ""} {
      set best {}
      foreach {inst shift} [list $left [expr {-$step}] $right $step] {
        set shifts [push_in_row $inst $shift 40]
        if {[llength $shifts] && (![llength $best] || [llength $shifts] < [llength $best])} { set best $shifts }
      }
      if {[llength $best]} {
        foreach {inst shift} $best {
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + $shift}] $y
        }
        lassign $best inst shift
        set moved [format "%s moves %d sites %s, pushing %d cells along the row" [$inst getName] $sites \
          [expr {$shift < 0 ? "left" : "right"}] [expr {[llength $best] / 2 - 1}]]
        incr parted
      }
    }
    if {$moved eq ""} {
      puts "eco: router marker at $where between [$left getName] and [$right getName]: no free sites beside them, left to the route"
    } else {
      puts "eco: router marker at $where between [$left getName] and [$right getName]: $moved"
    }
  }
  puts "eco: $count router markers in $drc_file, $parted pairs of abutting cells parted"
  return $parted
}

# LEGALIZATION
# Only new, moved and widened cells move. Every other cell is locked while the placer runs.
proc legalize_changed {} {
  global cells_before
  set block [ord::get_db_block]
  set db [ord::get_db]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master_before x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} continue
    if {[[$inst getMaster] getWidth] > [[$db findMaster $master_before] getWidth]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# HOLD PADS
# repair_timing -hold leaves endpoints whose path it will not pad (RSZ-0064), mostly west port input
# registers whose setup slack at SS is too little for its HB4xp67 but enough for a smaller delay cell. Each
# data pin that still misses hold and has the setup room gets the smallest delay cell of the list. A pad
# whose pin still misses hold then takes the next cell, and goes back one when setup falls under the reserve.
#
# A data pin without that room is padded on its branch instead. Behind the late-select muxes of
# hs_rd_req_ready (LR-16) the select reaches each bit's D through two arcs, one through a NAND and one
# straight into the OAI, and the data pin's setup slack is that of the long arc. The worst hold path is
# walked back from the data pin, and the first input pin on it whose own setup slack at SS has room takes
# the pad, which then delays the short arc and leaves the long one alone.
proc pad_hold {cells margin_ps setup_reserve_ps} {
  set block [ord::get_db_block]
  set first [lindex $cells 0]
  # delay of the first cell at SS on a light load (Liberty: 18.4 ps for HB1xp67 in SLVT), which the setup
  # slack must carry
  set first_delay_ps 25.0
  set pads {}
  set ends {}
  foreach inst [$block getInsts] {
    if {![sequential [$inst getMaster]]} continue
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]]} continue
    set pin [[sta::find_instance [$inst getName]] find_pin D]
    if {$pin eq "NULL" || $pin eq ""} continue
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $margin_ps} continue
    if {[get_property $pin slack_max] < $setup_reserve_ps + $first_delay_ps} {
      lappend ends $pin
      continue
    }
    lappend pads [list $iterm $pin]
  }
  insert_hold_pads $pads $first
  puts "eco: hold pads: [llength $pads] data pins padded with $first"
  grade_hold_pads $pads $cells $margin_ps $setup_reserve_ps
  set short 0
  foreach pad $pads {
    if {[get_property [lindex $pad 1] slack_min] < 0} { incr short }
  }
  puts "eco: hold pads: $short padded pins still miss hold"

  # Branch pads
  set branches [dict create]
  set no_room 0
  foreach end $ends {
    if {[get_property $end slack_min] >= $margin_ps} continue
    set found ""
    foreach pin [hold_path_loads $end] {
      # A pin that an earlier data pin's path chose is padded already for this one too
      if {[dict exists $branches [get_full_name $pin]]} { set found shared; break }
      if {[get_property $pin slack_max] >= $setup_reserve_ps + $first_delay_ps} {
        set found $pin
        break
      }
    }
    if {$found eq "shared"} continue
    if {$found eq ""} {
      incr no_room
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $found] 0]
    if {$iterm eq "NULL" || $iterm eq ""} { error "no database pin for [get_full_name $found]" }
    dict set branches [get_full_name $found] [list $iterm $found $end]
  }
  set branch_pads [dict values $branches]
  insert_hold_pads $branch_pads $first
  puts "eco: hold pads: [llength $branch_pads] branch pins padded with $first for data pins without setup\
    room; $no_room data pins have no branch pin with room"
  grade_hold_pads $branch_pads $cells $margin_ps $setup_reserve_ps
  set short 0
  foreach end $ends {
    if {[get_property $end slack_min] < 0} { incr short }
  }
  puts "eco: hold pads: $short of the [llength $ends] data pins without setup room still miss hold"
  return [expr {[llength $pads] + [llength $branch_pads]}]
}

# Input pins on the worst hold path to a data pin, from the data pin back to the launch, without the data
# pin itself, the clock network, sequential cells, ports and hold pads
proc hold_path_loads {end} {
  set paths [find_timing_paths -to $end -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return {} }
  set path [[lindex $paths 0] path]
  set pins [$path pins]
  if {[get_full_name [lindex $pins 0]] ne [get_full_name $end]} { set pins [lreverse $pins] }
  set loads {}
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} break
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[sequential $master]} break
    if {![$pin is_load] || [string match hold_pad_* [get_full_name $inst]]} continue
    lappend loads $pin
  }
  return $loads
}

# Pads are numbered on from those of an earlier round
proc insert_hold_pads {pads cell} {
  set block [ord::get_db_block]
  set count [tcl::mathfunc::max 0 {*}[lmap inst [$block getInsts] {
    expr {[regexp {^hold_pad_([0-9]+)$} [$inst getName] -> index] ? $index : [continue]}
  }]]
  foreach pad $pads {
    incr count
    insert_buffer -buffer_cell $cell -load_pins [lindex $pad 1] -buffer_name hold_pad_$count -net_name hold_pad_net_$count
  }
}

# Each pad whose pin still misses hold moves up one cell of the list while setup keeps the reserve. A
# pad is the driver of its pin's net (insert_buffer may add a number to the name given).
proc grade_hold_pads {pads cells margin_ps setup_reserve_ps} {
  set db [ord::get_db]
  set open $pads
  for {set step 1} {$step < [llength $cells]} {incr step} {
    set grown 0
    set still {}
    foreach pad $open {
      set iterm [lindex $pad 0]
      set pin [lindex $pad 1]
      if {[get_property $pin slack_min] >= $margin_ps} continue
      set inst [[[$iterm getNet] getFirstOutput] getInst]
      set before [$inst getMaster]
      if {[lsearch $cells [$before getName]] < 0} {
        error "the driver [$inst getName] of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is no hold pad"
      }
      $inst swapMaster [$db findMaster [lindex $cells $step]]
      if {[get_property $pin slack_max] < $setup_reserve_ps} {
        $inst swapMaster $before
        continue
      }
      incr grown
      lappend still $pad
    }
    puts "eco: hold pads, step $step: $grown pads moved up to [lindex $cells $step]"
    set open $still
  }
}

# ELECTRICAL REPAIR
# As at global route, the repair takes no SLVT or xp cells, leaves test_mode free and keeps margins for the
# detours of new wires. On a routed database the resizer crashes (SIGSEGV in dbBTerm::getFirstPinLocation)
# when it builds a tree for a net with a port on it. Those nets are held as do-not-touch and returned, and
# the caller releases them after the timing repair.
proc repair_electrical {} {
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend port_nets $net
    }
  }
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use [get_lib_cells */*xp*_ASAP7_75t_*]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells */*xp*_ASAP7_75t_*]
  apply_dont_use
  return $port_nets
}

# TIMING REPAIR
# Setup first and hold last, because hold repair keeps the setup slack of the paths it pads and setup
# repair does not look at hold. The nets that the step before changed lose their wires first, since the
# resizer's incremental router reads wires back. Buffer removal stays off, because merging the routes of
# two nets stops the router on a pin that no segment reaches (GRT-0703).
# Hold cells go only where setup keeps 50 ps in the repair's view, because a round loses tens of ps of setup
# between that view and its route, and hold cells on a path that the route slows can make it the worst one
# (LR-33).
set hold_setup_margin 50.0
# HOLD CELLS
# Hold cells are SLVT. For each ps of hold at FF a delay cell costs setup at SS: 1.65 ps for HB4xp67 in SLVT,
# 1.78 in LVT and 1.98 in RVT (the kit's tables at their second slew and load), and the port paths into the
# west port registers have too little setup for RVT cells (LR-16). The delay cells on the paths from input
# ports, and those on any path with less setup at SS than the given slack, are made SLVT in their footprint,
# which gives back setup at SS at about a third of its cost in hold at FF, and the hold repairs that follow
# pad with SLVT cells.
set hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

proc hold_cells_to_slvt {setup_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chosen [dict create]

  # Input port paths
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)\S+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> family vt]} continue
        if {$family eq "HB" && $vt ne "SL"} { dict set chosen [$inst getName] $inst }
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  set from_ports [dict size $chosen]

  # Paths short of setup
  foreach inst [$block getInsts] {
    if {![regexp {^HB\S+_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} continue
    set pin [[sta::find_instance [$inst getName]] find_pin Y]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup_ps} { dict set chosen [$inst getName] $inst }
  }

  dict for {name inst} $chosen {
    regsub {_(L|R)$} [[$inst getMaster] getName] _SL swap
    set master [$db findMaster $swap]
    if {$master eq "NULL"} { error "no master $swap" }
    $inst swapMaster $master
  }
  puts [format "eco: %d delay cells made SLVT, %d on input port paths and %d more with under %.0f ps of setup" \
    [dict size $chosen] $from_ports [expr {[dict size $chosen] - $from_ports}] $setup_ps]
  return [dict size $chosen]
}

proc repair_setup_and_hold {} {
  global hold_margin hold_setup_margin hold_cells
  unroute_changed repair_design
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
  report_counts repair_setup
  unroute_changed repair_setup
  hold_cells_to_slvt $hold_setup_margin
  report_counts hold_cells
  unroute_changed hold_cells
  set others {}
  foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
    if {[get_name $cell] in $hold_cells} continue
    if {![get_property $cell dont_use]} { lappend others $cell }
  }
  set_dont_use $others
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent 20
  unset_dont_use $others
  report_counts repair_hold
  unroute_changed repair_hold
  pad_hold $hold_cells $hold_margin $hold_setup_margin
  report_counts hold_pads
}

# CLOCK LEAVES
# Sign-off holds clock pins to 60 ps of slew at TT, and repair_design leaves clock nets alone. On a leaf the
# slew is set by the wire, and TT reads at most 0.96 of SS there (not the cells' own ratio of about 1.5), so
# the same bound is applied at SS. A clock driver whose sinks see more than that moves up one size of its own
# family and Vt, which keeps the driver and its wires where they are. Only a driver of the largest size is
# moved, to the middle of its sinks when it stands more than 10 um from it, because the repair's timer keeps
# a moved cell's extracted wires and cannot judge a move (LR-29). The middle is the centre of the sinks'
# bounding box, which the farthest sink sets. Their median can leave one far sink stranded.
proc next_size {master} {
  if {![regexp {^(BUF|ICG)x([0-9]+)(f?)_ASAP7_75t_(\S+)$} [$master getName] -> family size fast vt]} { return "" }
  set best ""
  set best_size inf
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(BUF|ICG)x([0-9]+)(f?)_ASAP7_75t_(\S+)$} [$other getName] -> other_family other_size - other_vt]} continue
      if {$other_family ne $family || $other_vt ne $vt || $other_size <= $size || $other_size >= $best_size} continue
      set best $other
      set best_size $other_size
    }
  }
  return $best
}

proc centre {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

# A leaf buffer of the largest size that still gives its registers too much slew is split (LR-15). A twin on
# the same input takes the half of its sinks that lies beyond their median along the axis of their larger
# spread, and each of the two stands at the centre of its own half. Clock gates are not split.
proc split_clock_leaf {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set master [$inst getMaster]
  set in_term [$inst findITerm A]
  set out_term [$inst findITerm Y]
  if {![string match BUF* [$master getName]] || $in_term eq "NULL" || $out_term eq "NULL"} {
    puts "eco: clock driver $name ([$master getName]) has no larger size and is not a buffer to split"
    return 0
  }
  set net [$out_term getNet]
  set sinks {}
  foreach sink [$net getITerms] {
    if {[$sink getInst] eq $inst} continue
    lassign [$sink getAvgXY] found x y
    if {!$found} { lassign [[$sink getInst] getLocation] x y }
    lappend sinks [list $sink $x $y]
  }
  if {[llength $sinks] < 4} {
    puts "eco: clock driver $name ([$master getName]) has no larger size and only [llength $sinks] sinks"
    return 0
  }
  set xs [lmap item $sinks { lindex $item 1 }]
  set ys [lmap item $sinks { lindex $item 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set near_half [lrange $sorted 0 [expr {$half - 1}]]
  set far_half [lrange $sorted $half end]
  set twin_name ${name}_split
  set twin_net_name [$net getName]_split
  if {[$block findInst $twin_name] ne "NULL" || [$block findNet $twin_net_name] ne "NULL"} {
    puts "eco: clock driver $name ([$master getName]) has no larger size and was split before"
    return 0
  }
  set twin [odb::dbInst_create $block $master $twin_name]
  set twin_net [odb::dbNet_create $block $twin_net_name]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [$in_term getNet]
  [$twin findITerm Y] connect $twin_net
  foreach item $far_half {
    set sink [lindex $item 0]
    $sink disconnect
    $sink connect $twin_net
  }
  foreach {cell half_items} [list $inst $near_half $twin $far_half] {
    set x [centre [lmap item $half_items { lindex $item 1 }]]
    set y [centre [lmap item $half_items { lindex $item 2 }]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "eco: clock driver $name ([$master getName]) has no larger size: split, [llength $far_half] of its\
    [llength $sorted] sinks go to $twin_name"
  return 1
}

# A split leaf can keep one far sink whose wire alone gives it too much slew. That sink goes to the nearest
# other leaf buffer on the same input net, when that one stands at most half as far from it.
proc move_far_sinks {inst sinks} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set siblings {}
  foreach iterm [$in_net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![$iterm isInputSignal] || ![string match BUF* [[$other getMaster] getName]]} continue
    set output [$other findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend siblings $other
  }
  set moved 0
  foreach sink $sinks {
    if {[$sink getNet] ne $out_net} continue
    lassign [$sink getAvgXY] found x y
    if {!$found} { lassign [[$sink getInst] getLocation] x y }
    lassign [$inst getLocation] dx dy
    set here [expr {abs($x - $dx) + abs($y - $dy)}]
    set best ""
    set best_distance $here
    foreach other $siblings {
      lassign [$other getLocation] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set sink_name [[$sink getInst] getName]/[[$sink getMTerm] getName]
    if {$best eq "" || 2 * $best_distance > $here} {
      puts "eco: clock sink $sink_name stays on [$inst getName]: no sibling leaf stands at most half as far"
      continue
    }
    $sink disconnect
    $sink connect [[$best findITerm Y] getNet]
    puts "eco: clock sink $sink_name moves from [$inst getName] ($here dbu away) to [$best getName] ($best_distance dbu away)"
    incr moved
  }
  return $moved
}

proc repair_clock_leaves {slew_limit_ps} {
  set block [ord::get_db_block]
  set near [expr {10 * [$block getDbUnitsPerMicron]}]
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach inst [$block getInsts] {
      if {![sequential [$inst getMaster]]} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        set pin [[sta::find_instance [$inst getName]] find_pin [[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq "" || [get_property $pin slew_max] <= $slew_limit_ps} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict lappend drivers [[$driver getInst] getName] $iterm }
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        if {[$sink getInst] eq $inst} continue
        lassign [$sink getAvgXY] found x y
        if {!$found} { lassign [[$sink getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
      }
      set bigger [next_size [$inst getMaster]]
      if {$bigger ne ""} {
        $inst swapMaster $bigger
        incr changed
        continue
      }
      set middle_x [centre $xs]
      set middle_y [centre $ys]
      lassign [$inst getLocation] x y
      if {abs($x - $middle_x) + abs($y - $middle_y) > $near} {
        puts "eco: clock driver $name moves from $x $y to the middle of its [llength $xs] sinks at $middle_x $middle_y"
        $inst setLocation $middle_x $middle_y
        $inst setPlacementStatus PLACED
        incr changed
      } elseif {[split_clock_leaf $inst]} {
        incr changed
      } elseif {[move_far_sinks $inst [dict get $drivers $name]]} {
        incr changed
      }
    }
    puts "eco: clock leaves round $round: [dict size $drivers] drivers over $slew_limit_ps ps at SS, $changed moved or resized"
    if {$changed == 0} break
  }
}

# MISSES
# A stage that misses one of the flow's own bars still writes its database, so that the later stages and
# sign-off run on it, and lists the miss in misses.txt in its folder. make signoff prints every list and
# fails on any entry.
proc list_miss {dir what text} {
  file mkdir $dir
  set stream [open $dir/misses.txt a]
  puts $stream "$what: $text"
  close $stream
  puts "MISS  $what: $text"
}

# DETAILED ROUTE OF A REPAIRED DESIGN
# The repaired design is routed in a session of its own, from its DEF in a fresh database and on jemalloc,
# as in the route stage. On glibc the router runs out of memory in its first step, and on jemalloc a router
# that loads a saved routed database stops in its access-point setup.
# With a guide file from the repair session, the detailed router follows those guides. The nets that the
# repair leaves alone keep the guides of their route, and only the changed nets have new ones. Without it
# the global router routes every net again, which moves the timing of nets that the repair did not touch.
#
# By default every signal wire is taken off and the design is routed in full with the route stage's
# schedule, because an incremental route stops with DRT-1231 on pins that the repair did not touch.
# CLOSURE_KEEP_WIRES=1 keeps the wires that the repaired DEF holds, so that every untouched net keeps the
# wire that was extracted for it, and routes only the changed nets in the router's incremental mode. A full
# route moves the crossbar select nets by tens of ps in every round. Where the router stops on a pin without
# an access point (DRT-1231), the make recipe names the pin in unroute.txt and starts the session again, and
# that pin's net loses its wire too. A round whose route still stops after its attempts passes its start
# database on and lists the stop as a miss (mk/closure.mk).
proc route_repaired {stage rules {guide_file ""}} {
  global flow_dir eco_dir fill_cells design
  set block [ord::get_db_block]
  file delete $eco_dir/misses.txt
  set keep_wires [expr {[info exists ::env(CLOSURE_KEEP_WIRES)] && $::env(CLOSURE_KEEP_WIRES)}]
  set unrouted 0
  set kept 0
  if {$keep_wires} {
    set names {}
    if {[file exists $eco_dir/unroute.txt]} {
      set stream [open $eco_dir/unroute.txt]
      set names [split [string trim [read $stream]] "\n"]
      close $stream
    }
    foreach pin $names {
      if {$pin eq ""} continue
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { error "unroute.txt names $pin, which the design does not hold" }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: [$net getName] loses its wire for the router's stop on $pin"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {$keep_wires} {
        incr kept
      } else {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  if {$keep_wires} {
    puts "eco: $kept nets keep their wires, $unrouted nets are routed"
  } else {
    puts "eco: $unrouted nets lose their wires"
  }
  if {$guide_file ne ""} {
    read_guides $guide_file
    set guided 0
    set unguided {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[llength [$net getGuides]]} {
        incr guided
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
      }
    }
    puts "eco: $guided nets have guides from $guide_file"
    if {[llength $unguided]} {
      error "[llength $unguided] nets with two pins or more have no guide, such as [lrange $unguided 0 4]"
    }
  } else {
    global_route -congestion_iterations 50 -congestion_report_file $eco_dir/congestion_route.rpt
  }

  set route_start [clock seconds]
  source flow/detail_route.tcl
  set complete [route_in_steps $eco_dir/drc.rpt $keep_wires]
  set markers [drt::detailed_route_num_drvs]
  puts [format "eco: route took %d s, %d markers" [expr {[clock seconds] - $route_start}] $markers]
  # The router counts no marker when no step has run, so a schedule cut short is no result
  if {!$complete} {
    error "the route schedule was cut short"
  }
  # Markers are a miss of the round, not a stop. The database is saved with them, the next round parts the
  # cells that they name, and sign-off judges those of the last database.
  if {$markers > 0} {
    list_miss $eco_dir "$stage route" "$markers router markers left after the route, listed in $eco_dir/drc.rpt"
  }

  # FILL
  filler_placement [lsearch -all -inline $fill_cells FILLER*]
  global_connect
  check_placement -verbose
  save_stage $stage

  # EXTRACTED TIMING
  # Extraction comes after the database is written, since it drops the router's patches
  extract $eco_dir/$design.spef $rules
  read_extracted $eco_dir/$design.spef
  report_counts $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $eco_dir/drv_$stage.rpt
  report_stage $stage
}

# VT SWAPS ON A ROUTED DATABASE
# The last setup misses are taken up by Vt alone. An RVT or LVT gate on a failing path becomes its twin one
# flavour faster (R to L, L to SL) in the same footprint, so that no wire changes and the extraction stays
# valid. A swap that brings the gate's output under the hold margin at any corner goes back. Registers,
# clock gates and clock buffers keep their cells, and so does a cell whose faster twin is in dont_use.
proc vt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} { return "" }
  set faster [dict get {R L L SL} $vt]
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$faster]
  if {$twin eq "NULL"} { return "" }
  # the flow's dont_use list and, in the kit-update ECO, the updated kit's ban
  foreach pattern [concat $::dont_use [expr {[info exists ::banned] ? $::banned : {}}]] {
    if {$pattern ne "" && [string match $pattern [$twin getName]]} { return "" }
  }
  return $twin
}

proc repair_vt {hold_margin_ps rounds} {
  set swapped_all 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] == 0} break
    set candidates [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [sequential [$inst getMaster]]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[regexp {^(clkbuf|clock_|cfg_clock_)} [$inst getName]] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} continue
        dict set candidates [$inst getName] $pin
      }
    }
    # All candidates of a round are swapped before hold is read, so that the timer updates once a round
    set swapped {}
    dict for {name pin} $candidates {
      set inst [[ord::get_db_block] findInst $name]
      set before [$inst getMaster]
      set twin [vt_twin $before]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      lappend swapped [list $inst $before $pin]
    }
    set reverted 0
    set back {}
    foreach swap $swapped {
      lassign $swap inst before pin
      if {[get_property $pin slack_min] < $hold_margin_ps} { lappend back $swap }
    }
    foreach swap $back {
      lassign $swap inst before pin
      $inst swapMaster $before
      incr reverted
    }
    set swapped [expr {[llength $swapped] - $reverted}]
    set swapped_all [expr {$swapped_all + $swapped}]
    puts [format "eco: vt round %d: %d endpoints under 0, %d gates faster, %d kept for hold; setup WNS %.1f ps, hold WNS %.1f ps" \
      $round [llength $ends] $swapped $reverted [worst_path_slack max slow] [worst_path_slack min fast]]
    if {$swapped == 0} break
  }
  return $swapped_all
}

# CLOCK GATE SKEW
# The tree balances each gate's registers against its region only on average, so the gates of one region
# can lie tens of ps apart. The crossbar's transport gates capture the select paths from the head registers,
# which sit late in the free tree, while the transport registers' own paths have hundreds of ps to spare. A
# gate whose registers miss setup as captures gets BUFx2 pads ahead of its clock pin, as many as the capture
# needs up to the target, while the paths that its registers launch keep the reserve and hold at FF keeps
# the margin. A pad adds about 0.6 of its SS delay at FF (fast_ratio).
proc gate_slacks {names} {
  set capture inf
  set launch inf
  set hold inf
  foreach name $names {
    set inst [sta::find_instance $name]
    set pin [$inst find_pin D]
    if {$pin ne "NULL" && $pin ne ""} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $capture} { set capture $slack }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold} { set hold $slack }
    }
    foreach output {QN Q} {
      set pin [$inst find_pin $output]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $launch} { set launch $slack }
    }
  }
  return [list $capture $launch $hold]
}

proc skew_gates {target_ps reserve_ps margin_ps} {
  global pad_master pad_step_ps
  set fast_ratio 0.6
  set block [ord::get_db_block]
  set tree [tree_nets]
  set padded 0
  dict for {region groups} [clock_branches [dict get $tree free] [dict get $tree gate]] {
    dict for {gate names} $groups {
      if {$gate eq "registers" || [llength $names] == 0} continue
      lassign [gate_slacks $names] capture launch hold
      if {$capture >= $target_ps} continue
      set need [expr {$target_ps - $capture}]
      set room [tcl::mathfunc::min [expr {$launch - $reserve_ps}] [expr {($hold - $margin_ps) / $fast_ratio}]]
      set count [expr {int(floor([tcl::mathfunc::min $need $room] / $pad_step_ps))}]
      if {$count <= 0} {
        puts [format "eco: gate %s: capture %.1f ps, launch %.1f ps, hold %.1f ps: no room for a pad" $gate $capture $launch $hold]
        continue
      }
      set clock_pin [[$block findInst $gate] findITerm CLK]
      delay_ahead [list $clock_pin] $count $pad_master
      incr padded
      puts [format "eco: gate %s: capture %.1f ps, launch %.1f ps, hold %.1f ps: %d pads" $gate $capture $launch $hold $count]
    }
  }
  return $padded
}
