source flow/setup.tcl
set ::clock_tree_built 1
load_stage route
file mkdir $flow_dir/final

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage final

save_stage final
write_def $flow_dir/final/$design.def
write_verilog $flow_dir/final/$design.v
