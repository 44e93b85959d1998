source flow/setup.tcl
source flow/clock_trunk.tcl
set ::clock_tree_built 1

# ROUND SETTINGS
# CLOSURE_KIT_DIR runs a round of the kit-update ECO, with the updated kit's layer values, rules and ban
set closure_dir [expr {[info exists ::env(CLOSURE_DIR)] ? $::env(CLOSURE_DIR) : "closure"}]
set closure_from [expr {[info exists ::env(CLOSURE_FROM)] ? $::env(CLOSURE_FROM) : "$flow_dir/route/$design.odb"}]
set eco_dir $flow_dir/$closure_dir
if {[info exists ::env(CLOSURE_KIT_DIR)]} {
  set kit_dir $::env(CLOSURE_KIT_DIR)
  set rc_file $kit_dir/setRC.tcl
  set rules_file $kit_dir/rcx_patterns.rules
  foreach file [list $rc_file $rules_file $kit_dir/banned.txt] {
    if {![file exists $file]} { error "$file is missing: run make kit-update" }
  }
} else {
  set kit_dir ""
  set rc_file $platform_dir/setRC.tcl
  set rules_file $platform_dir/rcx_patterns.rules
}
source flow/eco_procs.tcl

# START DATABASE
set closure_pass [expr {[info exists ::env(CLOSURE_PASS)] ? $::env(CLOSURE_PASS) : "repair"}]
if {$closure_pass eq "route"} {
  read_physical
  read_def $eco_dir/repaired.def
} else {
  load_stage $closure_dir $closure_from
}
if {[info exists ::env(CLOSURE_THREADS)]} { set_thread_count $::env(CLOSURE_THREADS) }
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $eco_dir
set block [ord::get_db_block]

# UPDATED KIT
if {$kit_dir ne ""} {
  source $rc_file
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
  set_wire_rc -clock -layer M5
  set stream [open $kit_dir/banned.txt]
  set banned [lsearch -all -inline -not -glob [split [read $stream] "\n"] {#*}]
  close $stream
}
proc apply_banned {} {
  global banned
  foreach name $banned {
    if {$name ne ""} { set_dont_use [get_lib_cells -quiet */$name] }
  }
}
if {$kit_dir ne ""} { apply_banned }

# SUPPLY CONNECTIONS
# The routed database comes from a DEF and has no global connection rules (ODB-0378)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# EXTRACTION SESSION
if {$closure_pass eq "extract"} {
  extract $eco_dir/routed.spef $rules_file
  exit
}

# ROUTE SESSION
if {$closure_pass eq "route"} {
  route_repaired $closure_dir $rules_file $eco_dir/route.guide
  exit
}

# GUIDE REACH
# For each guide file, how far the guides of the nets without a wire reach beyond their pins' box and one
# gcell. A changed net that detours round kept wires shows here before it is routed.
proc report_guide_reach {args} {
  set out_file [lindex $args end]
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    dict set boxes [$net getName] [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set dbu [$block getDbUnitsPerMicron]
  # one global-route gcell on this floorplan
  set gcell [expr {$dbu * 0.57}]
  set report [open $out_file w]
  puts $report [format "%-40s %8s %8s %14s %8s %8s %8s" "guides of the nets without a wire" nets guided "beyond (um)" ">5um" ">10um" ">20um"]
  foreach file [lrange $args 0 end-1] {
    set stream [open $file]
    set reach [dict create]
    set name ""
    set inside 0
    while {[gets $stream line] >= 0} {
      if {$line eq "("} {
        set inside 1
      } elseif {$line eq ")"} {
        set inside 0
        set name ""
      } elseif {!$inside} {
        set name [expr {[dict exists $boxes $line] ? $line : ""}]
        if {$name ne ""} { dict set reach $name [list inf inf -inf -inf] }
      } elseif {$name ne ""} {
        lassign $line x0 y0 x1 y1
        lassign [dict get $reach $name] a0 b0 a1 b1
        dict set reach $name [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
      }
    }
    close $stream
    set total 0.0
    set over {0 0 0}
    dict for {name guide} $reach {
      lassign [dict get $boxes $name] x0 y0 x1 y1
      lassign $guide a0 b0 a1 b1
      set beyond [expr {(max(0, $x0 - $a0 - $gcell) + max(0, $a1 - $x1 - $gcell) + max(0, $y0 - $b0 - $gcell) \
        + max(0, $b1 - $y1 - $gcell)) / $dbu}]
      set total [expr {$total + $beyond}]
      set index 0
      foreach limit {5 10 20} {
        if {$beyond > $limit} { lset over $index [expr {[lindex $over $index] + 1}] }
        incr index
      }
    }
    puts $report [format "%-40s %8d %8d %14.0f %8d %8d %8d" [file tail $file] [dict size $boxes] [dict size $reach] $total {*}$over]
  }
  close $report
  puts "closure: guide reach in [file tail $out_file]"
}

# ROUTED TIMING
file delete $eco_dir/counts.rpt
remove_fillers
read_extracted $eco_dir/routed.spef
# New and changed nets are estimated on Steiner trees, and every other net keeps its extracted SPEF. The
# resizer's default on a routed design, trees from the guides, stops on a net whose pins lie outside its
# guides (RSZ-0074).
est::set_parasitics_src placement
scale_signal_estimate
report_counts routed
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $eco_dir/drv_routed.rpt
set cells_before [cell_snapshot]
set nets_before [net_snapshot]
# The resizer legalizes its buffers through the detailed placer, which stops with SIGFPE if it has not run
# before in the session. The placer runs once here on the legal placement, and a cell that it moves counts
# as changed.
detailed_placement
# The incremental router must start ahead of every change, clock pads and moved leaf drivers included,
# because a net made before this line gets no guide
global_route -start_incremental

# ROUTER MARKERS
part_marked_cells [file dirname $closure_from]/drc.rpt

# REPAIR SET
# CLOSURE_REPAIRS=clock_leaves runs the clock-leaf repair alone and leaves every data net and its wire as
# they are. The last round uses it, so that the final stage's swaps start from data timing that the round
# does not move.
set closure_repairs [expr {[info exists ::env(CLOSURE_REPAIRS)] ? $::env(CLOSURE_REPAIRS) : "all"}]
if {$closure_repairs ni {all clock_leaves}} { error "CLOSURE_REPAIRS is all or clock_leaves, not $closure_repairs" }
set repair_start [clock seconds]

# CLOCK REGIONS
# The regions are balanced on global-route parasitics, and the trunk's branches differ again once extracted
# (detours on M4 to M6). Each region is padded once more to the latest region mean, and the SDC is read
# again so that the port budgets count from the new mean. New pads are numbered on from the earlier stages'.
set delay_count [tcl::mathfunc::max 0 {*}[lmap inst [$block getInsts] {
  expr {[regexp {^clock_delay_([0-9]+)$} [$inst getName] -> index] ? $index : [continue]}
}]]
set tree [tree_nets]
write_latency $eco_dir/latency.rpt w "Clock tree on extracted parasitics" [dict get $tree free] [dict get $tree gate]
if {$closure_repairs eq "all" && [balance_regions [clock_branches [dict get $tree free] [dict get $tree gate]] [dict get $tree tap]]} {
  read_constraints
  write_latency $eco_dir/latency.rpt a "\nClock tree after the region balance" [dict get $tree free] [dict get $tree gate]
}
report_counts clock_regions

# CLOCK LEAVES
repair_clock_leaves 60.0
report_counts clock_leaves

if {$closure_repairs eq "all"} {
  # CLOCK GATE SKEW
  skew_gates 15.0 60.0 $hold_margin
  report_counts gate_skew

  # ELECTRICAL REPAIR
  # The placement stage's fanout bound holds here too. Without it the repair hangs some 50 crossbar select
  # loads on one BUFx24, whose routed net has far more slew than estimated. Smaller nets near their loads
  # are estimated closer to what the router makes of them.
  set_max_fanout $max_fanout [current_design]
  # test_mode gets a buffer at its port, so that its loads can be repaired behind it
  insert_buffer -buffer_cell [lindex $buffer_cell 0] -net test_mode -buffer_name test_mode_port_buffer \
    -net_name test_mode_port
  set port_nets [repair_electrical]
  # repair_electrical restores the flow's dont_use list, so the updated kit's ban is applied again
  if {$kit_dir ne ""} { apply_banned }
  report_counts repair_design

  # TIMING REPAIR
  # Paths from scan_en are false here. Both sign-off modes hold scan_en constant, while the flow's SDC leaves
  # the port free so that the earlier stages build its tree. Timed on routed wires, that tree takes most of
  # the failing endpoints and is rebuilt in every round, and its pins are the router's usual stops (LR-32).
  set_false_path -from [get_ports scan_en]
  # The timing repair estimates on the layer file's resistance (flow/eco_procs.tcl)
  if {$estimate_res_scale != 1.0} { scale_signal_estimate 1.0 }
  repair_setup_and_hold
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
} else {
  unroute_changed clock_leaves
}

# LEGALIZATION
legalize_changed

# INCREMENTAL GLOBAL ROUTE
unroute_changed legalization
# Congestion is allowed. Otherwise the incremental router takes every net through a crowded gcell into the
# reroute and marks its guides congested, and the detailed router stops on those.
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion_incremental.rpt
write_guides $eco_dir/incremental.guide

# GLOBAL ROUTE OF THE CHANGED NETS
# The incremental router's guides for the changed nets detour round the crowded centre region, for a reason
# not known, and a global route started here gives much shorter ones. It routes only the nets without a wire,
# around the wires that remain, and leaves the guides of the nets with a wire as they are.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $eco_dir/congestion.rpt
puts [format "closure: repair and global route took %d s" [expr {[clock seconds] - $repair_start}]]
global_connect
write_db $eco_dir/groute.odb
write_def $eco_dir/repaired.def
# The route session follows these guides, so unchanged nets keep those of their earlier route
write_guides $eco_dir/route.guide
report_guide_reach $eco_dir/incremental.guide $eco_dir/route.guide $eco_dir/guide_reach.rpt

