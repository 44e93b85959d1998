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
# The flow's estimates take the updated kit's wire capacitance from here on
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

# ROUTE AND EXTRACTED TIMING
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
detailed_placement

# BANNED CELLS
# The list comes from the updated kit's Liberty. The resizer must not bring a banned cell back.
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

# ELECTRICAL REPAIR
# With the placement stage's fanout bound, as in the closure rounds (flow/closure.tcl)
set_max_fanout $max_fanout [current_design]
set repair_start [clock seconds]
set port_nets [repair_electrical]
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

# The route session takes every wire off and routes globally again, so no global route is kept here. An
# incremental one over the 56,000 changed cells ran for 19 minutes in the first full run and over 50 in
# the second.
global_connect
write_db $eco_dir/groute.odb
write_def $eco_dir/repaired.def
