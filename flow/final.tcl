source flow/setup.tcl
source flow/clock_trunk.tcl
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "closure"}]
file mkdir $flow_dir/final
set final_pass [expr {[info exists ::env(FINAL_PASS)] ? $::env(FINAL_PASS) : "main"}]

# SUPPLY CONNECTIONS
# A database read from a DEF has no global connection rules, so a routed database from
# the route stage needs them before its fill is connected (run 18: ODB-0378).
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# LAYER VALUES AND RULES
# FINAL_KIT_DIR gives the updated kit's layer values, rules and ban instead of the platform's.
if {[info exists ::env(FINAL_KIT_DIR)]} {
  set rc_file $::env(FINAL_KIT_DIR)/setRC.tcl
  set rules_file $::env(FINAL_KIT_DIR)/rcx_patterns.rules
  set stream [open $::env(FINAL_KIT_DIR)/banned.txt]
  set banned [lsearch -all -inline -not -glob [split [read $stream] "\n"] {#*}]
  close $stream
} else {
  set rc_file $platform_dir/setRC.tcl
  set rules_file $platform_dir/rcx_patterns.rules
}
set eco_dir $flow_dir/final
source flow/eco_procs.tcl
source flow/final_procs.tcl

# EXTRACTION
# In a session of its own (FINAL_PASS=extract), since extraction drops the router's patches. The timer
# sees extracted parasitics only once they are read back, one read for each corner (the kit has one set
# of extraction rules). Until run 17 the final report timed the routed design without them: -42.7 ps at
# SS in run 16, where the same session with the extracted SPEF of sign-off gave -124.0 ps on the same path
# as sign-off.
if {$final_pass eq "extract"} {
  extract $flow_dir/final/routed.spef $rules_file
  exit
}
read_extracted $flow_dir/final/routed.spef
# The swaps and the report time the functional mode, as sign-off does: the flow times the scan hops at speed,
# which sign-off times only in shift mode
read_sdc constraints/hcb_func.sdc

# VT SWAPS
# Gates on the paths that still miss setup become their faster Vt twin in the same footprint, so the wires
# and their extraction stay as they are (run 21: the closure round's repair had seen -10.2 ps on estimated
# wires for the nets that it changed, and the route gave -99.9 ps).
file delete $eco_dir/counts.rpt
report_counts routed
repair_vt $hold_margin 6
report_counts vt_swaps

# CLOCK BUFFER SWAPS
# For the setup misses that the data swaps leave (flow/final_procs.tcl): launch paths of the registers below
# a slowed buffer keep 30 ps, their captures the final hold target below, and their clock pins 55 ps of slew
# at SS, which sign-off's 60 ps at TT allows (the leaves' slew is set by the wire, and TT read 0.96 of SS).
# The SDC is read again, since its port budgets count from a register picked at the mean arrival.
# Run 30's final database: two capture levels and the launch leaf took the three endpoints from -26.8 to
# -6.7 ps, and the third capture level would have added 8.7 ps with 8.8 ps of hold left at FF.
# Setup is taken to 3 ps at SS where it can be: sign-off read run 30's worst setup path within 0.1 ps of this
# session.
set final_setup_ps 3.0
set final_hold_ps 5.0
set port_register_names [dict create]
foreach name [port_registers {llr_* desc_* dec_* hs_* axi_*}] { dict set port_register_names $name 1 }
if {[skew_clock_vt $final_setup_ps 30.0 $final_hold_ps 55.0 4]} {
  read_sdc constraints/hcb_func.sdc
}
report_counts clock_vt

# HOLD SWAPS
# Hold at FF to 5 ps, where sign-off read the same paths 0.5 ps below this session (run 30), with the setup
# target kept at SS on every swapped gate (run 31's first final stage kept 10 ps and left 13 port paths at
# -2.8 ps, their gates without that room). Flat timing at the top read hold inside a block 4 to 6 ps below
# the block's own, so that these 5 ps are also the margin left for the top (doc/integration.rst).
repair_hold_vt $final_hold_ps $final_setup_ps 0.2 6
report_counts hold_vt
# and, for the data pins still under the target, an earlier capture clock (flow/final_procs.tcl), with the SDC
# read again as after the setup side's clock swaps. Such a swap may take the captures' setup down to 0.2 ps:
# sign-off read run 30's setup within 0.1 ps of this session, and its hold 0.5 ps below it.
if {[hold_clock_vt $final_hold_ps $final_setup_ps 0.2 55.0 2]} {
  read_sdc constraints/hcb_func.sdc
}
report_counts hold_clock_vt

# The database, DEF and netlist are written after the swaps, and the SPEF is the one read above: a Vt twin
# has the same pins in the same places, so the wires are those that were extracted
save_stage final
write_def $flow_dir/final/$design.def
write_verilog $flow_dir/final/$design.v
file copy -force $flow_dir/final/routed.spef $flow_dir/final/$design.spef
report_stage final
