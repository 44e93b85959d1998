source flow/setup.tcl
source flow/clock_trunk.tcl
set ::clock_tree_built 1
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set eco_dir $flow_dir/eco
set rc_file $kit_dir/setRC.tcl
set rules_file $kit_dir/rcx_patterns.rules
source flow/eco_procs.tcl
foreach file [list $rc_file $rules_file $kit_dir/banned.txt] {
  if {![file exists $file]} { error "$file is missing: run make kit-update" }
}
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "repair"}]
if {$eco_pass eq "route"} {
  read_physical
  read_def $eco_dir/repaired.def
} else {
  load_stage frozen $::env(ECO_START)
}
if {[info exists ::env(ECO_THREADS)]} { set_thread_count $::env(ECO_THREADS) }
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $eco_dir
set block [ord::get_db_block]

# UPDATED LAYER VALUES
source $rc_file
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set_wire_rc -clock -layer M5

# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# EXTRACTION
if {$eco_pass eq "extract"} {
  extract $eco_dir/frozen.spef $rules_file
  exit
}

# ROUTE SESSION
if {$eco_pass eq "route"} {
  route_repaired eco $rules_file
  exit
}

# FROZEN TIMING ON THE UPDATED WIRES
file delete $eco_dir/counts.rpt
remove_fillers
# The survey times on placement estimates, without the extraction
if {$eco_pass ne "survey"} {
  read_extracted $eco_dir/frozen.spef
}
est::set_parasitics_src placement
scale_signal_estimate
report_counts frozen
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
# The placer runs once before the resizer calls it, to avoid its SIGFPE (flow/closure.tcl)
detailed_placement

# BANNED CELLS
# The list is written from the updated kit's Liberty, and the resizer must not bring a banned cell back
set stream [open $kit_dir/banned.txt]
set banned [dict create]
foreach name [split [read $stream] "\n"] {
  if {$name ne "" && ![string match #* $name]} { dict set banned $name 1 }
}
close $stream
foreach name [dict keys $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}

# A gate's new size also keeps to the flow's own dont_use list, a register's twin only to the ban
proc allowed_master {name {keep_dont_use 1}} {
  global banned dont_use
  if {[dict exists $banned $name]} { return "" }
  if {$keep_dont_use} {
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { return "" }
    }
  }
  set master [[ord::get_db] findMaster $name]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
}

# A gate becomes the smallest allowed cell of its family and Vt with the same pins, the weakest drive
# first among equal areas. Every other banned cell is an SLVT register, latch or clock gate, and
# becomes its LVT twin.
proc size_swap {master} {
  set name [$master getName]
  if {[regexp {^(.*?)xp33_ASAP7_75t_(\S+)$} $name -> family vt]} {
    set best ""
    set best_key {}
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if {![regexp "^${family}(x|xp)(\[0-9\]+)(p(\[0-9\]+))?_ASAP7_75t_${vt}\$" [$other getName] -> kind whole - fraction]} continue
        if {[allowed_master [$other getName]] eq "" || [pin_names $other] ne [pin_names $master]} continue
        set drive [expr {$kind eq "xp" ? "0.$whole" : "$whole.[expr {$fraction eq {} ? 0 : $fraction}]"}]
        set key [list [expr {[$other getWidth] * [$other getHeight]}] $drive]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best $other
          set best_key $key
        }
      }
    }
    return $best
  }
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    set twin [allowed_master ${base}_ASAP7_75t_L 0]
    return [expr {$twin ne "" && [pin_names $twin] eq [pin_names $master] ? $twin : ""}]
  }
  return ""
}

# Gates that the kit keeps in no allowed size are rebuilt from two cells by the table. The output
# cell keeps the gate's name, and the first cell and the net between them take new names. Among
# interchangeable inputs, the one with the most setup slack takes the slowest route.
set stream [open flow/kit_decompositions.txt]
set decompositions [dict create]
foreach line [split [read $stream] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  set cells {}
  set order {}
  foreach part [split [lrange $line 1 end] |] {
    set part [string trim $part]
    if {[lindex $part 0] eq "order"} {
      set order [lmap member [lrange $part 1 end] { split $member + }]
    } else {
      lappend cells $part
    }
  }
  dict set decompositions [lindex $line 0] [list $cells $order]
}
close $stream

proc input_slack {inst pins} {
  set sta_inst [sta::find_instance [$inst getName]]
  set worst inf
  foreach pin $pins {
    set slack [get_property [$sta_inst find_pin $pin] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc decompose {inst number} {
  global decompositions block
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(\S+)$} [$master getName] -> gate vt] || ![dict exists $decompositions $gate]} {
    return 0
  }
  lassign [dict get $decompositions $gate] cells order
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  if {[llength $order]} {
    set original $nets
    foreach position $order choice [dict get $::rankings $name] {
      foreach pin $position source [lindex $choice 0] {
        if {[dict exists $original $source]} {
          dict set nets $pin [dict get $original $source]
        } else {
          dict unset nets $pin
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  set internal [dict create]
  foreach cell $cells {
    set new_master [allowed_master [lindex $cell 0]_ASAP7_75t_$vt]
    if {$new_master eq ""} { error "[lindex $cell 0]_ASAP7_75t_$vt, a replacement of $gate, is not allowed" }
    set new_name [expr {$cell eq [lindex $cells end] ? $name : "kit_eco_${number}_[lsearch $cells $cell]"}]
    set new_inst [odb::dbInst_create $block $new_master $new_name]
    $new_inst setOrient $orient
    $new_inst setLocation $x $y
    $new_inst setPlacementStatus PLACED
    foreach pair [lrange $cell 1 end] {
      lassign [split $pair =] pin source
      if {[dict exists $nets $source]} {
        set net [dict get $nets $source]
      } else {
        if {![dict exists $internal $source]} {
          dict set internal $source [odb::dbNet_create $block kit_eco_net_${number}_$source]
        }
        set net [dict get $internal $source]
      }
      [$new_inst findITerm $pin] connect $net
    }
  }
  return 1
}

# SWAPS AND REBUILT GATES
set replacements [dict create]
set swap_counts [dict create]
set rebuilt {}
set swapped 0
set decomposed 0
set area_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $banned [$master getName]]} continue
  if {![dict exists $replacements [$master getName]]} {
    dict set replacements [$master getName] [size_swap $master]
  }
  set twin [dict get $replacements [$master getName]]
  if {$twin ne ""} {
    $inst swapMaster $twin
    incr swapped
    dict incr swap_counts "[$master getName] -> [$twin getName]"
  } elseif {[regexp {^(.*)_ASAP7_75t_} [$master getName] -> gate] && [dict exists $decompositions $gate]} {
    lappend rebuilt $inst
  } else {
    error "banned cell [$inst getName] ([$master getName]) has no replacement"
  }
}

# Inputs are ranked on the timing before any gate is rebuilt
set rankings [dict create]
foreach inst $rebuilt {
  regexp {^(.*)_ASAP7_75t_} [[$inst getMaster] getName] -> gate
  set order [lindex [dict get $decompositions $gate] 1]
  dict set rankings [$inst getName] \
    [lsort -real -decreasing -index 1 [lmap member $order { list $member [input_slack $inst $member] }]]
}
foreach inst $rebuilt {
  set gate [[$inst getMaster] getName]
  decompose $inst [incr decomposed]
  dict incr swap_counts "$gate -> rebuilt"
}
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area_after [expr {$area_after + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set core [[$block getCoreArea] area]
set summary [format "eco: %d cells swapped, %d gates rebuilt from two cells; cell area %.1f -> %.1f um2, %.1f%% -> %.1f%% of the core" \
  $swapped $decomposed [expr {$area_before / double($dbu * $dbu)}] [expr {$area_after / double($dbu * $dbu)}] \
  [expr {100.0 * $area_before / $core}] [expr {100.0 * $area_after / $core}]]
puts $summary
set out [open $eco_dir/swaps.rpt w]
puts $out $summary
foreach {swap count} [lsort -stride 2 -index 1 -integer -decreasing $swap_counts] {
  puts $out [format "%7d  %s" $count $swap]
}
close $out
report_counts swaps

# SURVEY
# ECO_PASS=survey stops after the swaps, legalisation and a global route, to read their effect on
# density and congestion before a full run.
if {$eco_pass eq "survey"} {
  legalize_changed
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $eco_dir/congestion_survey.rpt
  report_counts survey
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $eco_dir/survey_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end >> $eco_dir/survey_timing.rpt
  exit
}

# PORT WIRE CHAINS
# repair_design puts the wire buffers of a long net on its Steiner line of that moment, and the clock stage
# stitches the scan chains again in tree order. A port whose first or last flop changes there keeps its
# buffers on the line to the old flop, and with the updated capacitance such a detour misses setup at SS
# (LR-25, LR-28). A chain of single-load wire buffers from an input port's buffer, or to an output port's
# buffer, whose ends stand more than 100 um apart and whose way through its buffers is more than 1.1 times
# that distance, is built again on the straight line between its ends. Its buffers are evenly spaced, as
# many as before and more until no segment is longer than 100 um. The legalization puts them on free sites,
# and the repairs that follow see their new nets on estimates. A long chain that is straight already stays
# as it is.
proc wire_buffer {inst} {
  return [expr {[string match wire* [$inst getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# The single load of a net, an instance or an output port, or "" when it has none or several
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc box_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An instance whose input net comes from an input port, or whose output net goes to an output port
proc port_buffer {inst side} {
  set iterm [$inst findITerm [expr {$side eq "in" ? "A" : "Y"}]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  return [expr {[llength [[$iterm getNet] getBTerms]] > 0}]
}

set port_chain_count 0
proc straighten_port_chains {min_um ratio segment_um} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set heads {}
  foreach inst [$block getInsts] {
    if {![wire_buffer $inst]} continue
    set in_net [[$inst findITerm A] getNet]
    if {$in_net eq "NULL"} continue
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL" || ([wire_buffer [$driver getInst]] && [single_load $in_net] ne "")} continue
    lappend heads [list $inst [$driver getInst]]
  }
  set added 0
  set removed 0
  set count 0
  foreach head $heads {
    lassign $head first start
    set chain [list $first]
    set end ""
    while {1} {
      set load [single_load [[[lindex $chain end] findITerm Y] getNet]]
      if {$load eq "" || [string match *dbBTerm* $load]} break
      if {[wire_buffer $load]} {
        lappend chain $load
        continue
      }
      set end $load
      break
    }
    if {$end eq "" || !([port_buffer $start in] || [port_buffer $end out])} continue
    lassign [box_centre $start] sx sy
    lassign [box_centre $end] ex ey
    set direct [expr {abs($ex - $sx) + abs($ey - $sy)}]
    if {$direct < $min_um * $dbu} continue
    set way 0
    set points [list [list $sx $sy] {*}[lmap buffer $chain { box_centre $buffer }] [list $ex $ey]]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set way [expr {$way + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    # Only a detoured chain is built again, because moving every port chain, or building a straight one again
    # with more buffers, makes timing worse (LR-28). A chain's extracted slack here cannot decide it, since
    # the ECO's route lays every wire again.
    if {$way <= $ratio * $direct} continue
    # The chain's buffers and inner nets go, and new buffers of its last buffer's cell on new nets take their
    # place. A moved cell keeps its net's extracted wire in the timer, so new cells and nets are used, which the
    # resizer estimates from their places.
    set wanted [expr {max([llength $chain], int(ceil(double($direct) / ($segment_um * $dbu))) - 1)}]
    set master [[lindex $chain end] getMaster]
    set in_net [[[lindex $chain 0] findITerm A] getNet]
    set out_net [[[lindex $chain end] findITerm Y] getNet]
    set inner [lmap buffer [lrange $chain 0 end-1] { [$buffer findITerm Y] getNet }]
    set before [llength $chain]
    foreach buffer $chain {
      foreach iterm [$buffer getITerms] { $iterm disconnect }
      odb::dbInst_destroy $buffer
    }
    foreach net $inner { odb::dbNet_destroy $net }
    set net $in_net
    for {set index 1} {$index <= $wanted} {incr index} {
      set buffer [odb::dbInst_create $block $master port_chain_[incr ::port_chain_count]]
      [$buffer findITerm A] connect $net
      if {$index < $wanted} {
        set net [odb::dbNet_create $block port_chain_net_$::port_chain_count]
      } else {
        set net $out_net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sx + ($ex - $sx) * $index / ($wanted + 1) - [$master getWidth] / 2}] \
        [expr {$sy + ($ey - $sy) * $index / ($wanted + 1) - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    incr removed $before
    set n $wanted
    incr count
    puts [format "eco: port wire chain %s to %s: %d buffers with %.1f um through them, now %d on %.1f um" \
      [$start getName] [$end getName] $before [expr {double($way) / $dbu}] $n [expr {double($direct) / $dbu}]]
  }
  puts "eco: $count port wire chains built again on straight lines, $removed buffers removed and $added added"
}
straighten_port_chains 100 1.1 100
report_counts port_chains

# ELECTRICAL REPAIR
# With the placement stage's fanout bound, as in the closure rounds (flow/closure.tcl)
set_max_fanout $max_fanout [current_design]
set repair_start [clock seconds]
set port_nets [repair_electrical]
# repair_electrical restores the flow's dont_use list, so the ban is applied again
foreach name [dict keys $banned] {
  set_dont_use [get_lib_cells -quiet */$name]
}
report_counts repair_design

# TIMING REPAIR
repair_setup_and_hold
foreach net $port_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
legalize_changed
puts [format "eco: repair took %d s" [expr {[clock seconds] - $repair_start}]]

# REPAIRED DESIGN
# No global route is run here. The route session takes every wire off and routes globally again, and an
# incremental route over the ECO's tens of thousands of changed cells is slow.
global_connect
write_db $eco_dir/groute.odb
write_def $eco_dir/repaired.def
