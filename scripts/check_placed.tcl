proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set config_file [setting FLOW_CONFIG flow/config.tcl]
set placed_file [setting PLACED_ODB build/flow/place/hcb.odb]
set sdc_file [setting FLOW_SDC constraints/hcb_flow.sdc]
set out_dir [setting CHECK_DIR build/check/placed]
file mkdir $out_dir

# RESULTS
set passed 0
set failed 0
set open 0
set pending_keys {}
set pending_file [setting PENDING signoff/pending]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] \n] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$key ne "" && ![string match #* $key]} { lappend pending_keys $key }
  }
  close $stream
}

# A miss listed in the pending list is open. A listed item that is met fails, so that its row is removed.
proc result {item ok text} {
  global passed failed open pending_keys
  set listed [expr {"placed/$item" in $pending_keys}]
  if {$ok && $listed} {
    incr failed
    puts [format "FAIL  %-14s %s, but placed/%s still stands in the pending list" $item $text $item]
  } elseif {$ok} {
    incr passed
    puts [format "PASS  %-14s %s" $item $text]
  } elseif {$listed} {
    incr open
    puts [format "OPEN  %-14s %s (listed as placed/%s)" $item $text $item]
  } else {
    incr failed
    puts [format "FAIL  %-14s %s" $item $text]
  }
}
proc finish {} {
  global passed failed open
  puts "placed design check: $passed items met, $failed missed, $open open"
  exit [expr {$failed > 0}]
}
proc listing {file} {
  set stream [open $file]
  set lines [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
  close $stream
  return $lines
}

source $config_file
if {![file exists $placed_file]} {
  result database 0 "$placed_file is missing"
  finish
}

# LIBRARIES
# Slow corner of every Vt that placement may use, read from the kit
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $place_vts {
  foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    set name $kit_libs/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib
    if {![file exists $name]} { set name $name.gz }
    read_liberty $name
  }
}
read_liberty $macro_lib
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every warning while the SDC is read fails the check, a name that matches nothing among them
sta::redirect_file_begin $out_dir/read_sdc.log
set read_error [catch {read_sdc $sdc_file} message]
sta::redirect_file_end
set warnings [listing $out_dir/read_sdc.log]
if {$read_error} { lappend warnings $message }
result sdc [expr {![llength $warnings]}] \
  [expr {[llength $warnings] ? "[llength $warnings] messages: [join [lrange $warnings 0 3] {; }]" : "$sdc_file read without a warning"}]

sta::redirect_file_begin $out_dir/check_setup.log
check_setup -verbose
sta::redirect_file_end
set setup [listing $out_dir/check_setup.log]
result constrained [expr {![llength $setup]}] \
  [expr {[llength $setup] ? "[join [lrange $setup 0 5] {; }]" : "check_setup is clean"}]

# check_setup says nothing of an output without a budget, so every port is looked up in the constraints as
# read. Clock ports and ports held by case analysis need none.
write_sdc -no_timestamp $out_dir/flow_read.sdc
set budgeted [dict create]
set stream [open $out_dir/flow_read.sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> - port] && ![string match "* -min *" $line]} {
    dict set budgeted $port 1
  }
  if {[regexp {^(create_clock|set_case_analysis) .*\[get_ports \{([^\}]+)\}\]$} $line -> - port]} { dict set budgeted $port 1 }
}
close $stream
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $budgeted [$bterm getName]]} { lappend missing [$bterm getName] }
}
result budgets [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "[llength $missing] ports without a delay: [join [lrange $missing 0 5] {, }]" : "every port but the clocks and the held ports has a delay"}]

# PLACEMENT
set placement_error [catch {check_placement -verbose} message]
result placement [expr {!$placement_error}] [expr {$placement_error ? $message : "check_placement is clean"}]

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "[$inst getName] is [$inst getPlacementStatus]" }
  if {$x % $grid || $y % $grid} { lappend faults "[$inst getName] is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$box xMax] > [$them xMin] && [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
result macros [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] macros fixed, on grid, inside the core, apart"}]

# SUPPLY
# Every supply pin of every instance is on a supply net, and each supply net passes check_power_grid
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {![llength $open_pins]}] \
  [expr {[llength $open_pins] ? "[llength $open_pins] supply pins off their net, such as [lindex $open_pins 0]" : "every supply pin on its net"}]

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  lappend supply_nets [$net getName]
  set grid_error [catch {check_power_grid -net [$net getName] -error_file $out_dir/[$net getName].grid.rpt} message]
  result grid/[$net getName] [expr {!$grid_error}] [expr {$grid_error ? $message : "check_power_grid is clean"}]
}
if {![llength $supply_nets]} { result grid 0 "no supply net" }

finish
