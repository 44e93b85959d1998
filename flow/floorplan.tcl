source flow/setup.tcl
source flow/scan.tcl

read_physical
read_verilog $flow_dir/synth/$design.v
link_design $design
read_constraints
set_parasitics
apply_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# SYNTHESIS BUFFERS
# ABC buffers high-fanout nets without knowing where the loads will sit. They are taken out here and
# placement-aware repair buffers again where the layout needs it.
set buffers_before [llength [get_cells -quiet -filter "ref_name =~ BUF*"]]
remove_buffers
puts "floorplan: [expr {$buffers_before - [llength [get_cells -quiet -filter {ref_name =~ BUF*}]]}] synthesis buffers removed"

# SCAN SWAP
# Flops are swapped before the core is sized, so that the outline is derived from the scan netlist.
swap_scan_flops $flow_dir/synth/synchronisers.txt

set cell_area 0.0
set region_area [dict create]
foreach region $region_order { dict set region_area $region 0.0 }
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend srams $inst
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  dict set region_area [region_of [$inst getName]] \
    [expr {[dict get $region_area [region_of [$inst getName]]] + $area}]
}
if {[llength $srams] != 8} {
  error "expected 8 instances of $macro_master, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set macro_area [expr {8 * $sram_width * $sram_height}]

# OUTLINE
# The die is 5:1. The core height follows from the area at the starting utilization,
# and is never below what the SRAM, its halos and the taps need.
set core_area_target [expr {($cell_area + $macro_area) / $start_utilization}]
set m $core_margin
set a $aspect
set core_height [expr {(-(2 * $a * $m - 2 * $m) + sqrt(pow(2 * $a * $m - 2 * $m, 2) + 4 * $a * $core_area_target)) / (2 * $a)}]
set height_from_area $core_height
if {$core_height < $min_core_height} {
  set core_height $min_core_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {ceil($aspect * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set core_x0 $core_margin
set core_y0 $core_margin

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
file mkdir $flow_dir/floorplan
set log [open $flow_dir/floorplan/outline.rpt w]
puts $log [format "cell_area_um2 %.1f" $cell_area]
puts $log [format "macro_area_um2 %.1f" $macro_area]
puts $log [format "height_from_area_um %.2f" $height_from_area]
puts $log [format "die_um %.3f %.3f" $die_width $die_height]
puts $log [format "core_um %.3f %.3f" $core_width $core_height]
puts $log [format "utilization_pct %.1f" [expr {100 * $utilization}]]
if {$height_from_area < $min_core_height} {
  puts $log [format "utilization_miss the SRAM sets the core height, %.1f%% in place of %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}

# REGIONS AND SRAM WALLS
# Pairs of SRAMs stand back to back with their pins facing outward. The open width between them is shared
# out in proportion to the cell area of each region.
set pair_width [expr {2 * $sram_width + 2 * $macro_halo_x}]
set open_width [expr {$core_width - 4 * $pair_width}]
set x [expr {$core_x0}]
set region_box [dict create]
set pair_x {}
foreach region $region_order {
  set share [expr {[dict get $region_area $region] / $cell_area}]
  set width [expr {floor($open_width * $share / $site_width) * $site_width}]
  if {$region eq [lindex $region_order end]} {
    set width [expr {$core_x0 + $core_width - $x}]
  }
  dict set region_box $region [list $x $core_y0 [expr {$x + $width}] [expr {$core_y0 + $core_height}]]
  puts $log [format "region %s x %.2f to %.2f cell_area_um2 %.1f" $region $x [expr {$x + $width}] \
    [dict get $region_area $region]]
  set x [expr {$x + $width}]
  if {[llength $pair_x] < 4} {
    lappend pair_x [expr {$x + $macro_halo_x}]
    set x [expr {$x + $pair_width}]
  }
}

# SRAM of each bank, by its master and the bank index in its name
set sram_y [expr {$core_y0 + round(($core_height - $sram_height) / 2 / $row_height) * $row_height}]
foreach inst $srams {
  if {![regexp -- $bank_pattern [$inst getName] -> bank]} {
    error "no bank index in [$inst getName]"
  }
  set pair [expr {$bank / 2}]
  set x [lindex $pair_x $pair]
  if {$bank % 2 == 0} {
    set orient R0
  } else {
    set x [expr {$x + $sram_width}]
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts $log [format "sram bank %d %s at %.3f %.3f %s" $bank [$inst getName] $x $sram_y $orient]
}
close $log

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
source flow/pins.tcl

# POWER GRID
source flow/pdn.tcl

# NETLIST CLEAN-UP
foreach tie [list $tie_lo $tie_hi] {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie /]] 0]
}

report_design_area
save_stage floorplan
