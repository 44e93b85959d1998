proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set config_file [setting FLOW_CONFIG flow/config.tcl]
set placed_file [setting PLACED_ODB build/flow/place/hcb.odb]
set start_file [setting FLOORPLAN_ODB build/flow/floorplan/hcb.odb]
set pending_file [setting PENDING signoff/pending]

# TARGETS
# The specification's outline, utilization, layers and chains
set target_aspect 5.0
set target_utilization 0.47
set utilization_tolerance 0.01
set target_core_height 88.0
set target_macros 8
set target_chains 16
set target_cfg_chain 15
set target_signal_layers {M2 M7}
set target_supply_layers {M8 M9}
array set target_side {llr_ north desc_ north dec_ south hs_ west}

# RESULTS
set passed 0
set failed 0
set open 0
set pending_keys {}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] \n] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$key ne "" && ![string match #* $key]} { lappend pending_keys $key }
  }
  close $stream
}

# A failure whose key stands in the pending list is counted as open, so that a listed miss does not stop CI.
# A listed item that is met fails, because its row must then be removed.
proc result {item ok text} {
  global passed failed open pending_keys
  if {$ok && "floorplan/$item" in $pending_keys} {
    incr failed
    puts [format "FAIL  %-24s %s, but floorplan/%s still stands in the pending list" $item $text $item]
  } elseif {$ok} {
    incr passed
    puts [format "PASS  %-24s %s" $item $text]
  } elseif {"floorplan/$item" in $pending_keys} {
    incr open
    puts [format "OPEN  %-24s %s (listed as floorplan/%s)" $item $text $item]
  } else {
    incr failed
    puts [format "FAIL  %-24s %s" $item $text]
  }
}

proc finish {} {
  global passed failed open
  puts "floorplan check: $passed items met, $failed missed, $open open"
  exit [expr {$failed > 0}]
}

# SETTINGS
# config.tcl is plain Tcl with one setting a line, so it is read as it stands
if {[catch {source $config_file} message]} {
  result settings/read 0 "$config_file: $message"
  finish
}

result settings/aspect [expr {abs($aspect - $target_aspect) < 1e-6}] "aspect $aspect"
result settings/utilization [expr {abs($start_utilization - $target_utilization) < 1e-6}] \
  "start_utilization $start_utilization"
result settings/core_height [expr {$min_core_height >= $target_core_height}] "min_core_height $min_core_height um"
result settings/layers [expr {$min_layer eq [lindex $target_signal_layers 0] && $max_layer eq [lindex $target_signal_layers 1]}] \
  "signals on $min_layer to $max_layer"
result settings/scan [expr {$scan_chains == $target_chains && $scan_cfg_chain == $target_cfg_chain}] \
  "$scan_chains chains, cfg_clk on chain $scan_cfg_chain"

# DATABASES
foreach file [list $placed_file $start_file] {
  if {![file exists $file]} {
    result database 0 "$file is missing"
    finish
  }
}
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$die_width / $die_height}]
result outline/aspect [expr {abs($ratio - $target_aspect) <= 0.01 * $target_aspect}] \
  [format "die %.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]
result outline/core_height [expr {$core_height >= $target_core_height}] \
  [format "core %.3f x %.3f um" $core_width $core_height]

# UTILIZATION
# Starting utilization is read from the floorplan database, before placement adds buffers. Taps, end caps
# and fill are not counted.
proc utilization {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  return [list $cells $macros [expr {($cells + $macros) / ([um [$core dx]] * [um [$core dy]])}]]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
lassign [utilization [[$start_db getChip] getBlock]] start_cells start_macros start_utilization_found
lassign [utilization $block] placed_cells placed_macros placed_utilization
set text [format "%.1f%% at the floorplan (cells %.0f um2, SRAM %.0f um2), %.1f%% placed" \
  [expr {100 * $start_utilization_found}] $start_cells $start_macros [expr {100 * $placed_utilization}]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
if {abs($start_utilization_found - $target_utilization) <= $utilization_tolerance} {
  result utilization 1 $text
} elseif {$start_utilization_found < $target_utilization && $core_height < $target_core_height + $row_height} {
  result utilization 0 "$text, the SRAM height sets the core"
} else {
  result utilization 0 $text
}

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list $inst [[$inst getBBox] xMin]]
  }
}
set srams [lmap item [lsort -integer -index 1 $srams] {lindex $item 0}]
result macros/count [expr {[llength $srams] == $target_macros}] "[llength $srams] SRAMs"
if {[llength $srams] != $target_macros} { finish }

set misplaced {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend misplaced "[$inst getName] is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend misplaced "[$inst getName] leaves the core"
  }
}
result macros/placed [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced ", "] : "fixed and inside the core"}]

# Bank b is the b-th SRAM from the west
set banks {}
foreach inst $srams {
  if {[regexp -- $bank_pattern [$inst getName] -> bank]} { lappend banks $bank } else { lappend banks ? }
}
result macros/bank_order [expr {$banks eq {0 1 2 3 4 5 6 7}}] "banks from west to east: $banks"

# Pins face outward: the west SRAM of a pair has its pins on its west edge (R0), the east one on its east edge (MY)
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set faults {}
set pairs {}
foreach {west east} $srams {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  lappend pairs [format "%s %s/%s %s/%s gap %.2f" [$west getName] [$west getOrient] [pin_side $west] \
    [$east getOrient] [pin_side $east] $gap]
  if {[$west getOrient] ne "R0" || [pin_side $west] ne "west"} { lappend faults "[$west getName] is [$west getOrient] with pins [pin_side $west]" }
  if {[$east getOrient] ne "MY" || [pin_side $east] ne "east"} { lappend faults "[$east getName] is [$east getOrient] with pins [pin_side $east]" }
  # No row fits between the walls of a pair
  if {$gap < 0 || $gap > 2 * $macro_halo_x + 1e-6} { lappend faults [format "%s and %s stand %.2f um apart" [$west getName] [$east getName] $gap] }
}
result macros/orientation [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "4 pairs back to back, pins outward"}]

# KEEP-OUTS
# No row and no cell lies within the halo around an SRAM
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc overlaps {box keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 1 }
  }
  return 0
}
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} { lappend intruders "row [$row getName]" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} { lappend intruders [$inst getName] }
}
result keepouts [expr {![llength $intruders]}] [format "%d rows or cells within %.2f x %.2f um of an SRAM%s" \
  [llength $intruders] $macro_halo_x $macro_halo_y [expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]

# PINS
# Regions between the SRAM pairs, west to east
set region_span [dict create]
set left [$core xMin]
foreach region $region_order {west east} [concat $srams {{} {}}] {
  if {$west ne ""} {
    set right [[$west getBBox] xMin]
  } else {
    set right [$core xMax]
  }
  dict set region_span $region [list $left $right]
  if {$east ne ""} { set left [[$east getBBox] xMax] }
}

# Ports in the committed order, by edge
set order [dict create north {} south {} west {} east {}]
set span_of [dict create]
set stream [open $pin_file]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lassign $line edge span port
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $port -> base first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend order $edge "$base\[$bit\]"
      dict set span_of "$base\[$bit\]" $span
    }
  } else {
    dict lappend order $edge $port
    dict set span_of $port $span
  }
}
close $stream

proc edge_of {bterm} {
  global die
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMax] && [$box yMax] >= [$die yMax]} { lappend found north }
      if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMin]} { lappend found south }
      if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMin]} { lappend found west }
      if {[$box xMin] <= [$die xMax] && [$box xMax] >= [$die xMax]} { lappend found east }
      return [list [lsort -unique $found] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$box getTechLayer]]
    }
  }
  return {{} 0 0 NULL}
}

set listed [dict create]
dict for {edge ports} $order {
  foreach port $ports { dict incr listed $port }
}
set side_faults {}
set span_faults {}
set order_faults {}
set layer_faults {}
set low [[$tech findLayer [lindex $target_signal_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $listed $name] || [dict get $listed $name] != 1} { lappend side_faults "$name listed [expr {[dict exists $listed $name] ? [dict get $listed $name] : 0}] times" }
}
dict for {edge ports} $order {
  set previous {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend side_faults "$port is not a port"
      continue
    }
    # The specification's edge for each prefix, east for the rest
    set expected east
    foreach {prefix side} [array get target_side] {
      if {[string match $prefix* $port]} { set expected $side }
    }
    lassign [edge_of $bterm] sides x y layer
    if {$edge ne $expected || $sides ne $edge} { lappend side_faults "$port on '$sides', listed $edge, specified $expected" }
    if {$layer eq "NULL"} continue
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} { lappend layer_faults "$port on [$layer getName]" }
    set along [expr {$edge in {north south} ? $x : $y}]
    if {$previous ne "" && $along <= [lindex $previous 1]} { lappend order_faults "$port before [lindex $previous 0]" }
    set previous [list $port $along]
    set span [dict get $span_of $port]
    if {$span ne "edge" && $edge in {north south}} {
      if {![dict exists $region_span $span]} {
        lappend span_faults "$port over unknown region $span"
      } else {
        lassign [dict get $region_span $span] x0 x1
        if {$x < $x0 || $x > $x1} { lappend span_faults [format "%s at x %.2f outside region %s" $port [um $x] $span] }
      }
    }
  }
}
proc summary {faults ok} {
  if {![llength $faults]} { return $ok }
  return "[llength $faults]: [join [lrange $faults 0 5] {; }]"
}
result pins/side [expr {![llength $side_faults]}] [summary $side_faults "every port once, on its edge"]
result pins/order [expr {![llength $order_faults]}] [summary $order_faults "in the committed order"]
result pins/region [expr {![llength $span_faults]}] [summary $span_faults "north and south ports over their regions"]

# LAYERS
result layers/pins [expr {![llength $layer_faults]}] [summary $layer_faults "port pins on [join $target_signal_layers { to }]"]
set supply_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set layers [[$wire getTechLayer] getName] 1 }
    }
  }
  foreach layer $target_supply_layers {
    if {![dict exists $layers $layer]} { lappend supply_faults "[$net getName] has no $layer straps" }
  }
  lappend supply_nets [$net getName]
}
if {![info exists supply_nets]} { lappend supply_faults "no supply net" }
result layers/supply [expr {![llength $supply_faults]}] [summary $supply_faults "[join $supply_nets {, }] strapped on [join $target_supply_layers { and }]"]

# SCAN CHAINS
# A chain is followed from its scan_in port through SI pins and QN outputs to its scan_out port. Buffers and
# inverters on the way are passed, since placement may repair the nets.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Scan inputs and scan_out ports reached from a net, through repeaters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through repeaters and clock gates
proc clock_port {net} {
  global clock_cache
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_cache($net)]} { return [set clock_cache($start) $clock_cache($net)] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [set clock_cache($start) [$bterm getName]] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return [set clock_cache($start) none] }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      return [set clock_cache($start) "[$driver getName]"]
    }
    if {$net eq "NULL"} { return [set clock_cache($start) none] }
  }
  return [set clock_cache($start) none]
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in"
    continue
  }
  set clock [expr {$chain == $target_cfg_chain ? "cfg_clk" : "core_clk"}]
  set net [$port getNet]
  set length 0
  set end ""
  while {$length <= [dict size $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      lappend chain_faults "chain $chain reaches $name, which is no scan flop"
      break
    }
    dict incr scan_flops $name
    incr length
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ne $clock} { lappend chain_faults "chain $chain holds $name on $domain" }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at $name, whose QN is open"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at $end" }
  lappend lengths $length
}
set stray 0
set twice 0
dict for {name count} $scan_flops {
  if {$count == 0} { incr stray }
  if {$count > 1} { incr twice }
}
if {$stray} { lappend chain_faults "$stray scan flops on no chain" }
if {$twice} { lappend chain_faults "$twice scan flops on more than one chain" }
set unscanned {}
foreach name $plain_flops {
  if {![regexp -- $no_scan_pattern $name]} { lappend unscanned $name }
}
if {[llength $unscanned]} { lappend chain_faults "[llength $unscanned] plain flops outside the synchronisers, such as [lindex $unscanned 0]" }
result scan [expr {![llength $chain_faults]}] [summary $chain_faults \
  "[llength $lengths] chains of $lengths flops, chain $target_cfg_chain on cfg_clk, [llength $plain_flops] synchroniser flops unscanned"]

finish
