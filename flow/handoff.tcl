source flow/config.tcl
suppress_message STA 1212

set corner $::env(CORNER)
set odb_file $::env(HANDOFF_ODB)
set out_dir $::env(HANDOFF_DIR)
set estimate_allowed [expr {[info exists ::env(HANDOFF_ESTIMATE)] && $::env(HANDOFF_ESTIMATE) eq "1"}]
file mkdir $out_dir

# LIBRARIES
# One corner a session. With slow and fast loaded together, write_timing_model gives the fast view the
# slow clock-to-output, which hides hold at the top level.
define_corners $corner
foreach lib [liberty_files $corner $place_vts] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $macro_lib
read_db $odb_file
set block [ord::get_db_block]

# PARASITICS
# An extraction that finds nothing writes no SPEF and fails no command, so an old file must not be left to read
set spef_file $out_dir/hcb_$corner.spef
file delete -force $spef_file
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed} {
  # ASAP7 has one set of extraction rules, so both corners get the same RC
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
} elseif {$estimate_allowed} {
  puts "handoff: $odb_file has no routed nets, so $spef_file is written from placement estimates"

  # Layer values as the flow sets them
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef_file
} else {
  error "$odb_file has no routed nets, and SPEF from estimates is allowed only with HANDOFF_ESTIMATE=1"
}
read_spef $spef_file

# MODEL CONSTRAINTS
# The model is written from the functional SDC less set_driving_cell, because write_timing_model counts the
# clock port's driving cell into every arc. The copies go to a folder of each corner, so that both sessions
# can run at once.
set sdc_dir $out_dir/model_sdc_$corner
file mkdir $sdc_dir
set dropped 0
foreach file [glob constraints/*.sdc] {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  incr dropped [expr {[llength $lines] - [llength $kept]}]
  set stream [open $sdc_dir/[file tail $file] w]
  puts -nonewline $stream [join $kept \n]
  close $stream
}
if {$dropped != 1} {
  error "expected one set_driving_cell in constraints/, found $dropped"
}

set ::clock_tree_built 1
read_sdc $sdc_dir/hcb_func.sdc

# The SDC sets the port loads after the parasitics were read, so they are read again
read_spef $spef_file
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
write_timing_model -scene $corner -library_name hcb_$corner -cell_name hcb $out_dir/hcb_$corner.lib

# CORNER-FREE VIEWS
# Written once, in the slow session. The plain netlist leaves out taps, filler and decaps, and the one for LVS
# keeps them with their supply pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/hcb.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/hcb.v
  write_verilog -include_pwr_gnd $out_dir/hcb_lvs.v
}
