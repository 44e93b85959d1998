source flow/setup.tcl
load_stage place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
file mkdir $flow_dir/cts
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops.
# Their clock pins are taken off before the tree is built and joined to the nearest leaf of their own
# net's tree afterwards.
set sram_clock [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set iterm [$inst findITerm clk]
  dict set sram_clock [$inst getName] [$iterm getNet]
  $iterm disconnect
}

# TREE
set clock_buffers [lmap size $clock_buffer_sizes {string cat BUFx${size}_ASAP7_75t_L}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# Leaves of the tree below a net, as {net x y} of each buffer that drives sinks
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend leaves [list $net $x $y]
        }
      }
    }
  }
  return $leaves
}

dict for {name net} $sram_clock {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] - px py
  set best {}
  set best_distance inf
  foreach leaf [clock_leaves $net] {
    lassign $leaf leaf_net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} { set best $net }
  [$inst findITerm clk] connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

detailed_placement

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# CFG_CLK INSERTION
# The tree builder makes the small cfg_clk tree far shorter than the core_clk tree, while the
# crossings between the two clocks are timed in one cycle. A chain of buffers beside the cfg_clk
# port brings its mean latency up to that of core_clk.
set clock_match_ps 15.0
set cfg_delay_cell BUFx2_ASAP7_75t_L
set cfg_delay_step_ps 22.0
set port_box [[[ord::get_db_block] findBTerm cfg_clk] getBBox]
set chain_x [expr {[$port_box xMin] - round(8.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set chain_y [$port_box yMin]
set dbu_per_um [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 0} {$round < 3} {incr round} {
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
  puts [format "cts: cfg_clk mean latency %.1f ps below core_clk" $gap]
  if {$gap < $clock_match_ps} break
  set count [expr {max(1, int($gap / $cfg_delay_step_ps))}]
  for {set index 0} {$index < $count} {incr index} {
    # Names are given, because insert_buffer crashes while making one of its own here
    set name cfg_clk_delay_${round}_$index
    insert_buffer -net cfg_clk -buffer_cell $cfg_delay_cell -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($chain_x) / $dbu_per_um}] [expr {double($chain_y) / $dbu_per_um}]]
  }
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -digits 1 > $flow_dir/cts/skew.rpt
report_stage cts
write_db $flow_dir/cts/tree.odb

# LATENCY BY REGION
# Clock arrival at the registers of each region, at SS, against the mean of all core_clk registers
set spans [region_spans]
set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set x [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 0]
  dict for {region span} $spans {
    lassign $span low high
    if {$x >= $low && $x <= $high} { dict lappend arrivals $region [dict get $corners slow] }
  }
}
set all {}
dict for {region times} $arrivals { lappend all {*}$times }
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set log [open $flow_dir/cts/latency.rpt w]
puts $log [format "core_clk mean %.1f ps over %d registers" [expr {$mean * 1e12}] [llength $all]]
foreach region $region_order {
  if {![dict exists $arrivals $region]} continue
  set times [dict get $arrivals $region]
  puts $log [format "%-3s registers %6d mean %6.1f min %6.1f max %6.1f ps" $region [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}] \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
}
close $log


# TIMING REPAIR
repair_timing -setup -skip_last_gasp -repair_tns 100
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20 -sequence "vt_swap,sizeup,swap,buffer,clone,split"
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_cts -out_file $flow_dir/cts/cts.rpt
report_clock_skew -digits 1 >> $flow_dir/cts/skew.rpt
report_design_area
report_stage cts
save_stage cts
write_picture cts
