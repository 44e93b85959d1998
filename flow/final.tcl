source flow/setup.tcl
set ::clock_tree_built 1
load_stage route
file mkdir $flow_dir/final

global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches
save_stage final
write_def $flow_dir/final/$design.def
write_verilog $flow_dir/final/$design.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final
