source flow/setup.tcl
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "closure"}]
file mkdir $flow_dir/final

# SUPPLY CONNECTIONS
# A database read from a DEF has no global connection rules, so a routed database from
# the route stage needs them before its fill is connected (run 18: ODB-0378).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches
save_stage final
write_def $flow_dir/final/$design.def
write_verilog $flow_dir/final/$design.v

# EXTRACTED TIMING
# The timer sees extracted parasitics only once they are read back, one read for each corner (the kit
# has one set of extraction rules). Until run 17 the final report timed the routed design without them:
# -42.7 ps at SS in run 16, where the same session with the extracted SPEF of sign-off gave -124.0 ps on
# the same path as sign-off. FINAL_KIT_DIR gives the updated kit's layer values and rules instead.
if {[info exists ::env(FINAL_KIT_DIR)]} {
  set rc_file $::env(FINAL_KIT_DIR)/setRC.tcl
  set rules_file $::env(FINAL_KIT_DIR)/rcx_patterns.rules
} else {
  set rc_file $platform_dir/setRC.tcl
  set rules_file $platform_dir/rcx_patterns.rules
}
set eco_dir $flow_dir/final
source flow/eco_procs.tcl
extract $flow_dir/final/$design.spef $rules_file
read_extracted $flow_dir/final/$design.spef
report_stage final
