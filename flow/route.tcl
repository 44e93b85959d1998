source flow/setup.tcl
file mkdir $flow_dir/route

# FRESH DATABASE
# The router stopped with SIGSEGV while it read run 18's global-route database (in
# drt::io::Parser::setAccessPoints, once after DRT-0095 on a garbled cell name) in 6 of 10 sessions at 4
# to 14 threads, and on its clock-stage database too. Read from a DEF into a fresh database and routed
# globally again, the same design started. The stage therefore takes the global-route stage's design
# as a DEF (written by flow/write_def.tcl) and routes it globally again with that stage's settings.
read_physical
read_def $flow_dir/route/groute.def

# SUPPLY CONNECTIONS
# A database read from a DEF has no global connection rules, so the fill and any new cell would stay off
# the supply nets (run 18's route: ODB-0378).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/route/congestion.rpt

# SLACK BAR
# Detailed routing is meant for a design that is close to closing: setup after the global-route stage at
# route_min_slack or better (flow/config.tcl). A design below that bar is still routed, so that the closure
# rounds, the final stage and sign-off run on it, and the bar is listed as a miss with its figure in
# misses.txt, which make signoff prints and fails on.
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
# Decaps carry first-metal shapes that can break spacing to wires already routed, so only plain fillers go in here
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose
save_stage route
