# Probe: the global-route stage's first global route on the clock-tree stage's database, with M2 and M3 (or the
# layers in PROBE_LAYERS) derated by PROBE_ADJ over x = PROBE_X0 to PROBE_X1 um, the centre region of the crossbar
# and the rows. It writes the stage's summary, timing and guide demand (flow/congestion.tcl: demand.txt and the
# congestion picture) into FLOW_DIR/groute, so FLOW_DIR must be a folder of its own that holds (or links) cts/.
#
#   FLOW_DIR=/path/probe PROBE_LAYERS=M3 PROBE_ADJ=0.5 openroad -no_init -exit scripts/probe_centre_adjustment.tcl
#
# The flow does not use it; it compares layer use and timing before any repair with the stage's own first route.
if {![info exists ::env(FLOW_DIR)] || $::env(FLOW_DIR) eq "build/flow"} { error "FLOW_DIR must name a probe folder, not the build" }
source flow/setup.tcl
source flow/clock_trunk.tcl
set ::clock_tree_built 1
set_thread_count 4
load_stage cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set adj [expr {[info exists ::env(PROBE_ADJ)] ? $::env(PROBE_ADJ) : 0.45}]
set x0 [expr {[info exists ::env(PROBE_X0)] ? $::env(PROBE_X0) : 240}]
set x1 [expr {[info exists ::env(PROBE_X1)] ? $::env(PROBE_X1) : 410}]
foreach layer [expr {[info exists ::env(PROBE_LAYERS)] ? $::env(PROBE_LAYERS) : {M2 M3}}] {
  set_global_routing_region_adjustment [list $x0 0 $x1 113.4] -layer $layer -adjustment $adj
}
file mkdir $flow_dir/groute
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_stage groute
source flow/congestion.tcl
