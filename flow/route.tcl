source flow/setup.tcl
set ::clock_tree_built 1
load_stage groute
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $flow_dir/route

# Detailed routing only starts on a design that is close to closing
set summary [read [open $flow_dir/groute/summary.rpt]]
if {![regexp {setup_wns_ps (\S+)} $summary -> setup_wns]} {
  error "no setup WNS in $flow_dir/groute/summary.rpt"
}
# ROUTE_MIN_SLACK lowers the gate for a pass that is routed to read the layout, not to close it
if {[info exists ::env(ROUTE_MIN_SLACK)]} { set route_min_slack $::env(ROUTE_MIN_SLACK) }
if {$setup_wns < $route_min_slack} {
  error [format "setup WNS %.1f ps after global route, below the %.1f ps at which detailed routing starts" \
    $setup_wns $route_min_slack]
}

# DETAILED ROUTE
# Fill follows routing: with about 196,000 fillers placed first, the router's first iteration on
# this block grew past the machine's 47 GB and was stopped by the kernel. The fillers' rails lie
# on the followpin rails, which the router sees without them.
detailed_route -output_drc $flow_dir/route/drc.rpt -droute_end_iter 64 -or_seed $seed -verbose 1

# FILL
# Decaps carry first-metal shapes that can break spacing to wires already routed, so only plain fillers go in here
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose
save_stage route
