source flow/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_dir/groute

# GLOBAL ROUTE
global_route -guide_file $flow_dir/groute/first.guide -congestion_iterations 50 \
  -congestion_report_file $flow_dir/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute
file rename -force $flow_dir/groute/timing.rpt $flow_dir/groute/timing_first.rpt
file rename -force $flow_dir/groute/summary.rpt $flow_dir/groute/summary_first.rpt
source flow/congestion.tcl

# REPAIR ON GLOBAL-ROUTE PARASITICS
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/groute/congestion_repair.rpt
estimate_parasitics -global_routing

report_stage groute
save_stage groute
