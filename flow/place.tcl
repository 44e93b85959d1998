source flow/setup.tcl
source flow/scan.tcl
load_stage place $flow_dir/place/global.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# SCAN STITCH
stitch_scan_chains $flow_dir/place/scan_chains.txt
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Port buffers and repair buffers stay off SLVT. Only timing repair may spend the SLVT share.
# The weak xp cells are kept out too: with them open, repair_design made no progress in 50 minutes.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set xp_cells [get_lib_cells */*xp*_ASAP7_75t_*]
set_dont_use $slvt_cells
set_dont_use $xp_cells
# test_mode is held at 0 by case analysis in the flow SDC, and buffer_ports and repair_design pass over a
# net that case analysis holds: in run 16 the port drove its eleven loads in the four reset synchronisers
# and the register block straight across the die, with 1.75 ns of slew at SS. It is free for the
# electrical repair and held again for timing repair.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
# The scan enable and the resets reach thousands of pins. A fanout bound makes repair build
# them balanced trees in place of chains of slew fixes.
set_max_fanout $max_fanout [current_design]
repair_design
# The trees of the first pass leave long wires to some of their loads, which a second pass repairs.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# TIMING REPAIR
set_case_analysis 0 [get_ports test_mode]
unset_dont_use $slvt_cells
unset_dont_use $xp_cells
apply_dont_use
# A second round with Vt swap first and more passes took the TNS from -762 ns to -22 ns
# where the first round had stopped.
repair_timing -setup -skip_last_gasp -repair_tns 100
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 20 -sequence "vt_swap,sizeup,swap,buffer,clone,split"
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REGION REPORT
# Share of each bank's cells that lie in the region facing its SRAM's pins
set spans [region_spans]
set inside [dict create]
set total [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp -- $bank_pattern [$inst getName] -> bank]} continue
  if {[[$inst getMaster] getName] eq $macro_master} continue
  lassign [dict get $spans [region_of [$inst getName]]] low high
  set x [lindex [$inst getLocation] 0]
  dict incr total $bank
  if {$x >= $low && $x <= $high} { dict incr inside $bank }
}
set log [open $flow_dir/place/regions.rpt w]
foreach bank [lsort [dict keys $total]] {
  set count [expr {[dict exists $inside $bank] ? [dict get $inside $bank] : 0}]
  puts $log [format "bank %s cells %d in its region %.1f%%" $bank [dict get $total $bank] \
    [expr {100.0 * $count / [dict get $total $bank]}]]
}
close $log

report_design_area
report_stage place
save_stage place
write_picture place
