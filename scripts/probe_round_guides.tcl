# Probe: a closure round's repaired database timed on the global routes that its repair session wrote
# (route.guide), every net estimated from its guide, before the round's detailed route. It tells whether
# the guides already hold the detours that the route turns into lost setup, so that a change to the repairs
# can be judged without a detailed route. Not part of the flow. From the repository's root:
#   env FLOW_DIR=<any folder> PROBE_ROUND=<flow>/closure2 PROBE_OUT=<report> \
#     openroad -no_init -exit scripts/probe_round_guides.tcl
# PROBE_KIT_DIR names the updated kit's folder for a round of the kit-update ECO.
source flow/setup.tcl
source flow/clock_trunk.tcl
set ::clock_tree_built 1
set round $::env(PROBE_ROUND)
foreach file [list $round/groute.odb $round/route.guide] {
  if {![file exists $file]} { error "$file is missing" }
}
load_stage probe $round/groute.odb
if {[info exists ::env(PROBE_KIT_DIR)]} {
  source $::env(PROBE_KIT_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
  set_wire_rc -clock -layer M5
}
set_thread_count 4
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
read_guides $round/route.guide
estimate_parasitics -global_routing
read_sdc $sdc_file
set out [open $::env(PROBE_OUT) w]
puts $out "Closure round $round timed on its repair session's guides (estimate_parasitics -global_routing)"
puts $out [format "setup_wns_ps %.1f setup_tns_ns %.2f setup_endpoints %d hold_wns_ps %.1f hold_endpoints %d" \
  [worst_path_slack max slow] [expr {[sta::total_negative_slack -max -scene slow] / 1000.0}] \
  [sta::endpoint_violation_count max] [worst_path_slack min fast] [sta::endpoint_violation_count min]]
close $out
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -format end >> $::env(PROBE_OUT)
report_checks -path_delay max -scenes slow -fields {cap slew fanout} -digits 1 >> $::env(PROBE_OUT)
puts [exec head -2 $::env(PROBE_OUT)]
