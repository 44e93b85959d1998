source flow/config.tcl
suppress_message STA 1212

set view $::env(HANDOFF_VIEW)
set odb_file $::env(HANDOFF_ODB)
set out_dir $::env(HANDOFF_DIR)
set rc_file $::env(HANDOFF_RC)
set rules_file $::env(HANDOFF_RULES)
set estimate_allowed [expr {[info exists ::env(HANDOFF_ESTIMATE)] && $::env(HANDOFF_ESTIMATE) eq "1"}]
set_thread_count $::env(HANDOFF_THREADS)
file mkdir $out_dir

if {$view eq "physical"} {
  # ABSTRACT, NETLISTS AND PIN ORDER
  # The slow Liberty is read only so that write_verilog can name the physical cells to leave out
  foreach lib [liberty_files slow $place_vts] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_db $odb_file

  write_abstract_lef -bloat_occupied_layers $out_dir/hcb.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/hcb.v
  write_verilog -include_pwr_gnd $out_dir/hcb_lvs.v

  source scripts/write_pin_order.tcl
  write_pin_order $out_dir/hcb_pin_order.txt $odb_file
  exit
}

if {$view ni [dict keys $corner_tag]} {
  error "HANDOFF_VIEW is $view, expected physical or one of [dict keys $corner_tag]"
}
set corner $view

# LIBRARIES
# One corner a session, because with slow and fast loaded together write_timing_model gives the fast view
# the slow clock-to-output, which hides hold at the top level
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
  # The technology LEF has no via resistance and the extractor takes it from the database, so the cut layers
  # get the values of the configuration's setRC.tcl first
  set tech [ord::get_db_tech]
  set vias 0
  set stream [open $rc_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      [$tech findLayer $layer] setResistance [expr {1000.0 * $kohms}]
      incr vias
    }
  }
  close $stream
  if {$vias == 0} { error "no via resistance in $rc_file" }

  # The kit has one set of extraction rules, so every corner gets the same RC
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_file
  write_spef $spef_file
} elseif {$estimate_allowed} {
  puts "handoff: $odb_file has no routed nets, so $spef_file is written from placement estimates"

  # Layer values as the flow sets them, from the configuration's setRC.tcl
  source $rc_file
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef_file
} else {
  error "$odb_file has no routed nets, and SPEF from estimates is allowed only with HANDOFF_ESTIMATE=1"
}
if {![file exists $spef_file]} { error "no SPEF written to $spef_file" }
read_spef $spef_file

# MODEL CONSTRAINTS
# The model is written from the functional SDC less set_driving_cell, because write_timing_model counts the
# clock port's driving cell into every arc. Each session writes its copies to a folder of its own, so that
# the corners can run at once.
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

# The SDC sets the port loads after the parasitics are read, so the SPEF is read again
read_spef $spef_file
report_parasitic_annotation
report_parasitic_annotation -report_unannotated > $out_dir/unannotated_$corner.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Mean register arrival that the port budgets count from, for comparison with the model's arcs
foreach clock {core_clk cfg_clk} {
  puts [format "handoff: %s %s mean register arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}

# TIMING MODEL
write_timing_model -scene $corner -library_name hcb_$corner -cell_name hcb $out_dir/hcb_$corner.lib
