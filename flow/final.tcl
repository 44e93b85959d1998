source flow/setup.tcl
source flow/clock_trunk.tcl
set ::clock_tree_built 1
load_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "closure"}]
file mkdir $flow_dir/final
set final_pass [expr {[info exists ::env(FINAL_PASS)] ? $::env(FINAL_PASS) : "main"}]

# SUPPLY CONNECTIONS
# A routed database comes from a DEF and has no global connection rules (ODB-0378)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# LAYER VALUES AND RULES
# FINAL_KIT_DIR takes the updated kit's layer values, rules and ban in place of the platform's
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
# Extraction runs in a session of its own (FINAL_PASS=extract), since it drops the router's patches. The
# timer sees the extracted parasitics only once the SPEF is read back, and the same file is read for each
# corner because the kit has one set of extraction rules.
if {$final_pass eq "extract"} {
  extract $flow_dir/final/routed.spef $rules_file
  exit
}
read_extracted $flow_dir/final/routed.spef
# The swaps and the report time the functional mode, as sign-off does, since the flow's SDC times the scan
# hops at speed and sign-off times them only in shift mode
read_sdc constraints/hcb_func.sdc

# VT SWAPS
# Gates on the paths that still miss setup become their faster Vt twin in the same footprint, so that the
# wires and their extraction stay valid
file delete $eco_dir/counts.rpt
report_counts routed
repair_vt $hold_margin 6
report_counts vt_swaps

# CLOCK BUFFER SWAPS
# Clock buffers take up the setup misses that the data swaps leave (flow/final_procs.tcl). The registers
# below a slowed buffer keep 30 ps on their launch paths, the hold target on their captures and 55 ps of
# clock slew at SS, which sign-off's 60 ps at TT allows because a leaf's slew is set by its wire.
# The SDC is read again, since its port budgets count from a register picked at the mean arrival.
# Setup is taken to 3 ps at SS where it can be, since sign-off agrees with this session on these paths to
# a fraction of a ps.
set final_setup_ps 3.0
set final_hold_ps 5.0
set port_register_names [dict create]
foreach name [port_registers {llr_* desc_* dec_* hs_* axi_*}] { dict set port_register_names $name 1 }
if {[skew_clock_vt $final_setup_ps 30.0 $final_hold_ps 55.0 4]} {
  read_sdc constraints/hcb_func.sdc
}
report_counts clock_vt

# HOLD SWAPS
# Hold at FF is taken to 5 ps, and every swapped gate keeps the setup target at SS as its reserve. A larger
# reserve leaves the gates of the port paths no room to swap. Sign-off reads these paths slightly below this
# session, and flat timing at the top reads hold inside the block a few ps below the block's own, so the
# 5 ps are also the margin left for the top (doc/integration.rst).
repair_hold_vt $final_hold_ps $final_setup_ps 0.2 6
report_counts hold_vt

# HOLD CLOCK SWAPS
# Data pins still under the hold target get an earlier capture clock (flow/final_procs.tcl), and the SDC is
# read again as after the setup swaps. Such a swap may take the captures' setup down to 0.2 ps, which
# sign-off reads within a fraction of a ps.
if {[hold_clock_vt $final_hold_ps $final_setup_ps 0.2 55.0 2]} {
  read_sdc constraints/hcb_func.sdc
}
report_counts hold_clock_vt

# OUTPUTS
# The SPEF is the one read above, since a Vt twin has the same pins in the same places
save_stage final
write_def $flow_dir/final/$design.def
write_verilog $flow_dir/final/$design.v
file copy -force $flow_dir/final/routed.spef $flow_dir/final/$design.spef
report_stage final
