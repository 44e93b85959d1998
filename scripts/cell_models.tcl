yosys -import
source flow/config.tcl

set lib_dir $::env(LIB_DIR)
set model_file $::env(MODEL_FILE)

# LIBERTY FUNCTIONS
# Every view holds the same functions, so the TT views of the three VT flavours are enough.
set libs [lsort [glob $lib_dir/asap7sc7p5t_*_TT_nldm_*.lib]]
if {[llength $libs] != 15} {
  error "expected 15 TT Liberty views in $lib_dir, found [llength $libs]"
}
foreach lib $libs {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $model_file

# CLOCK GATES
# read_liberty skips cells given by a statetable, which is how the kit writes its ICGs.
set gates {}
foreach lib $libs {
  set in [open $lib]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*cell\s*\((ICG\w+)\)} $line -> cell]} { lappend gates $cell }
  }
  close $in
}
if {[llength $gates] == 0} {
  error "no ICG cells found in the Liberty views"
}

set out [open $model_file a]
foreach cell $gates {
  puts $out "module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_q;
  always @(CLK or ENA or SE)
    if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule"
}

# PHYSICAL CELLS
foreach cell [concat $tap_cell $fill_cells] {
  puts $out "module $cell ();\nendmodule"
}
close $out
puts "cell models: [llength $libs] views, [llength $gates] clock gates, written to $model_file"
