source flow/setup.tcl
file mkdir $flow_dir/route

# FRESH DATABASE
# The router often stops with SIGSEGV in drt::io::Parser::setAccessPoints on a database that an earlier
# stage saved. The global-route design is therefore read from its DEF (flow/write_def.tcl) into a fresh
# database and routed globally again with that stage's settings.
read_physical
read_def $flow_dir/route/groute.def

# SUPPLY CONNECTIONS
# A database read from a DEF has no global connection rules, and without them the fill and new cells stay
# off the supply nets (ODB-0378).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# GLOBAL ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/route/congestion.rpt

# SLACK BAR
# A design whose setup after the global-route stage is below route_min_slack (flow/config.tcl) is still
# routed, so that the closure rounds, the final stage and sign-off run on it. The miss goes to misses.txt,
# which make signoff prints and fails on.
file delete $flow_dir/route/misses.txt
set summary [read [open $flow_dir/groute/summary.rpt]]
if {![regexp {setup_wns_ps (\S+)} $summary -> setup_wns]} {
  error "no setup WNS in $flow_dir/groute/summary.rpt"
}
if {$setup_wns < $route_min_slack} {
  set miss [format "setup WNS %.1f ps after the global-route stage, below the %.1f ps at which detailed routing is meant to start" \
    $setup_wns $route_min_slack]
  set stream [open $flow_dir/route/misses.txt w]
  puts $stream "route: $miss"
  close $stream
  puts "MISS  route: $miss"
}

# DETAILED ROUTE
source flow/detail_route.tcl
route_in_steps $flow_dir/route/drc.rpt

# FILL
# Only plain fillers go in, because decaps carry M1 shapes that can break spacing to the routed wires
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose
save_stage route
