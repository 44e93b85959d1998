source flow/setup.tcl
source flow/clock_trunk.tcl
source flow/scan.tcl
load_stage place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
file mkdir $flow_dir/cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGIONS
set spans [region_spans]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set centre [dict create]
dict for {region span} $spans {
  dict set centre $region [expr {([lindex $span 0] + [lindex $span 1]) / 2.0 / $dbu}]
}

proc region_at {x} {
  global spans
  set best C
  set best_distance inf
  dict for {region span} $spans {
    lassign $span low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$distance < $best_distance} {
      set best $region
      set best_distance $distance
    }
  }
  return $best
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops.
# Their clock pins are taken off here and joined to the nearest leaf of their region's register tree
# once it is built.
set sram_region [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] - x y
  dict set sram_region [$inst getName] [region_at $x]
  $iterm disconnect
}

# GATES ACROSS REGIONS
# A few clock gates drive registers in more than one region (the bank 3 drain pipeline reaches W). Each
# other region gets a copy of the gate, placed among its registers there, so that every register hangs
# below its own region's tap.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set home [region_at [lindex [$inst getLocation] 0]]
  set gated [[$inst findITerm GCLK] getNet]
  set away [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set region [region_at [lindex [[$iterm getInst] getLocation] 0]]
    if {$region ne $home} { dict lappend away $region $iterm }
  }
  dict for {region iterms} $away {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$region]
    $copy setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_$region]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    puts "cts: [$inst getName] copied to $region for [llength $iterms] registers"
  }
}

# SINKS
set core_net [$block findNet core_clk]
set cfg_net [$block findNet cfg_clk]
set core_sinks [$core_net getITerms]
set cfg_sinks [$cfg_net getITerms]

# CORE_CLK TRUNK
# From the east port, unloaded, to a root at the middle of region C. The west branch drops taps at the
# R1 and W centres and the east branch at R2 and E, and C takes its tap from the root.
set trunk_master BUFx12f_ASAP7_75t_L
set trunk_step 90.0
set port_box [[$block findBTerm core_clk] getBBox]
set port_y [expr {[$port_box yMin] / double($dbu)}]
set feed_y [expr {$middle_y + 3.0}]
set net [drive $core_net clock_port $trunk_master [open_x [expr {[$port_box xMin] / double($dbu) - 3.0}]] $port_y]
set root [lindex [trunk $net clock_feed $trunk_master [dict get $centre E] [dict get $centre C] $feed_y $trunk_step] end]
set branch [dict create C $root]
set west [trunk $root clock_west $trunk_master [dict get $centre C] [dict get $centre R1] $middle_y $trunk_step]
dict set branch R1 [lindex $west end]
dict set branch W [lindex [trunk [lindex $west end] clock_west_far $trunk_master [dict get $centre R1] [dict get $centre W] $middle_y $trunk_step] end]
set east [trunk $root clock_east $trunk_master [dict get $centre C] [dict get $centre R2] $middle_y $trunk_step]
dict set branch R2 [lindex $east end]
dict set branch E [lindex [trunk [lindex $east end] clock_east_far $trunk_master [dict get $centre R2] [dict get $centre E] $middle_y $trunk_step] end]

# TAPS
# Each tap splits into the region's register tree and the tree of its clock gates, so that each can be
# delayed on its own.
set tap_y [expr {$middle_y - 3.0}]
set tap_net [dict create]
set free_net [dict create]
set gate_net [dict create]
foreach region $region_order {
  set x [dict get $centre $region]
  set net [drive [dict get $branch $region] clock_tap_$region $trunk_master $x $tap_y]
  dict set tap_net $region $net
  dict set free_net $region [drive $net clock_registers_$region $trunk_master $x $tap_y]
  dict set gate_net $region [drive $net clock_gates_$region BUFx8_ASAP7_75t_L $x $tap_y]
}

# CFG_CLK TAP
set port_box [[$block findBTerm cfg_clk] getBBox]
set x [dict get $centre E]
set net [drive $cfg_net cfg_clock_port $trunk_master [open_x [expr {[$port_box xMin] / double($dbu) - 3.0}]] \
  [expr {[$port_box yMin] / double($dbu)}]]
set net [drive $net cfg_clock_tap $trunk_master $x $tap_y]
dict set tap_net cfg $net
dict set free_net cfg [drive $net cfg_clock_registers $trunk_master $x $tap_y]
dict set gate_net cfg [drive $net cfg_clock_gates BUFx8_ASAP7_75t_L $x $tap_y]

# SINKS TO TAPS
set gated_nets {}
foreach {clock sinks} [list core $core_sinks cfg $cfg_sinks] {
  foreach iterm $sinks {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set region cfg
    if {$clock eq "core"} { set region [region_at [lindex [$inst getLocation] 0]] }
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect [dict get $gate_net $region]
      lappend gated_nets [[$inst findITerm GCLK] getNet]
    } else {
      $iterm connect [dict get $free_net $region]
    }
  }
}

# TAP MATCHING
# Every tap is brought to the latest one by BUFx2 stages ahead of its tap buffer, measured at SS with
# the trunk estimated on M5.
set_propagated_clock [all_clocks]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set taps [dict create]
  foreach region $region_order {
    dict set taps $region [dict get [pin_arrival [$block findInst clock_registers_$region] A] slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $taps]]
  puts "cts: taps [join [lmap {region time} $taps {format "%s %.1f" $region $time}] {, }] ps"
  if {$latest - [tcl::mathfunc::min {*}[dict values $taps]] < 15.0} break
  foreach region $region_order {
    set count [expr {int(($latest - [dict get $taps $region]) / $pad_step_ps + 0.25)}]
    if {$count > 0} { delay_ahead [list [[$block findInst clock_tap_$region] findITerm A]] $count $pad_master }
  }
}

# TREE
# Only the listed nets get a tree. The trunk above the taps stays as placed, and a gated net left out
# would stay unbuffered. The tree builder adds no dummy loads (run 14 held 2,207), because the
# branches are balanced by the pads below.
set tree_nets [concat [dict values $free_net] [dict values $gate_net] $gated_nets]
set clock_buffers [lmap size $clock_buffer_sizes {string cat BUFx${size}_ASAP7_75t_L}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets [join [lmap net $tree_nets {$net getName}] " "]

# SRAM CLOCK PINS
dict for {name region} $sram_region {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] - px py
  set best {}
  set best_distance inf
  foreach leaf [tree_leaves [dict get $free_net $region]] {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

detailed_placement
estimate_parasitics -placement

# BRANCH BALANCE
# Below each tap the ungated registers come out about 100 ps ahead of the gated ones, and the gates
# differ among themselves. Every branch is delayed to the latest branch mean of its region, the ungated
# tree at its root and each gate ahead of its clock pin, which also brings the gate closer to its registers.
set_propagated_clock [all_clocks]
set branches [clock_branches $free_net $gate_net]
for {set round 0} {$round < 2} {incr round} {
  set arrivals [register_arrivals]
  dict for {region groups} $branches {
    set means [branch_means $groups $arrivals slow]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set count [expr {int(($target - [dict get $means registers]) / $pad_step_ps + 0.25)}]
    if {$count > 0} { delay_ahead [list [driver_input [dict get $free_net $region]]] $count $pad_master }
    set gates [dict remove $means registers]
    puts [format "cts: %s branches %.1f to %.1f ps" $region [tcl::mathfunc::min {*}[dict values $means]] $target]
    dict for {gate time} $gates {
      set count [expr {int(($target - $time) / $pad_step_ps + 0.25)}]
      if {$count > 0} { delay_ahead [list [[$block findInst $gate] findITerm CLK]] $count $pad_master }
    }
  }
  estimate_parasitics -placement
}

# REGION BALANCE
# The regions' register trees differ in depth, so each region is delayed below its tap to the latest
# region mean.
for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  if {![balance_regions $branches $tap_net]} break
}
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS ALONG THE TREE
restitch_scan_chains $flow_dir/place/scan_chains.txt $flow_dir/cts/scan_chains.txt $branches $region_order
estimate_parasitics -placement

report_clock_skew -digits 1 > $flow_dir/cts/skew.rpt
write_latency $flow_dir/cts/latency.rpt w "Clock tree before timing repair" $free_net $gate_net
write_db $flow_dir/cts/tree.odb

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts
file rename -force $flow_dir/cts/summary.rpt $flow_dir/cts/tree_summary.rpt
file rename -force $flow_dir/cts/timing.rpt $flow_dir/cts/tree_timing.rpt

# TIMING REPAIR
# Gate cloning stays off, because it cloned a clock gate onto an unbuffered net (1.9 ns of clock slew
# on bank 4's fill registers). Holding the gates with dont_touch instead stops the repair as soon as
# it buffers scan_en (ODB-0370 on an ICG's SE pin).
repair_timing -setup -skip_last_gasp -skip_gate_cloning -repair_tns 100
estimate_parasitics -placement
repair_timing -setup -skip_gate_cloning -repair_tns 100 -max_passes 20 -sequence "vt_swap,sizeup,swap,buffer,split"
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REGION BALANCE ON GLOBAL-ROUTE PARASITICS
# The regions were balanced on estimated wires, where the trunk's long branches read faster than they
# route: in run 17 the taps lay within 10 ps at the tree, 26 ps at global route and 56 ps after
# extraction, with W the latest. The block is routed globally with the next stage's settings, and each
# region is padded again to the latest region mean on those parasitics. This ends the stage: pads added
# ahead of a repair in the same session stopped that repair with EST-0104 (inconsistent parasitics
# state), so the next stage reads the SDC, routes and repairs in a session of its own.
write_db $flow_dir/cts/repaired.odb
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
write_latency $flow_dir/cts/latency.rpt a "\nClock tree on global-route parasitics, before the last region balance" $free_net $gate_net
balance_regions $branches $tap_net
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_cts -out_file $flow_dir/cts/cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts/slew.rpt
report_clock_skew -digits 1 >> $flow_dir/cts/skew.rpt
write_latency $flow_dir/cts/latency.rpt a "\nClock tree after timing repair and the last region balance, on placement estimates" $free_net $gate_net
report_design_area
report_stage cts
save_stage cts
write_picture cts
