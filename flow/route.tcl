source flow/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
file mkdir $flow_dir/route

# GLOBAL ROUTE
global_route -guide_file $flow_dir/route/$design.guide -congestion_iterations 50 \
  -congestion_report_file $flow_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route

# Detailed routing only starts on a design that is close to closing
set setup_wns [sta::worst_slack -max -scene slow]
if {$setup_wns < $route_min_slack} {
  write_db $flow_dir/route/global.odb
  error [format "setup WNS %.1f ps after global route, below the %.1f ps at which detailed routing starts" \
    $setup_wns $route_min_slack]
}
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/route/congestion_repair.rpt

# FILL
# Fillers go in ahead of detailed routing, so that the router sees their rails.
filler_placement $fill_cells
global_connect
write_db $flow_dir/route/global.odb

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/route/drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -droute_end_iter 64 -or_seed $seed -verbose 1
save_stage route
