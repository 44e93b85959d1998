source flow/config.tcl
set_thread_count $threads
suppress_message STA 1212

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/hcb_flow.sdc"}]

# LIBRARIES
# Setup is repaired at SS and hold at FF, each corner with its own SRAM view.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner $place_vts] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

# PARASITICS
# Layer values are the platform's. M8 and M9 get the extraction rules' resistance, because the
# platform leaves them at zero and the grid analysis then stops.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
  # Clock nets run on M5 and above, so they get M5's values instead of the platform's estimate.
  set_wire_rc -clock -layer M5
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# The flow's SDC with paths from scan_en taken out of the repairs' view. Both sign-off modes hold scan_en constant,
# so none of these paths is timed at sign-off, yet with the port free they held most of the failing endpoints after
# the clock tree (run 35's first clock-tree repair: 12,113, the worst on ICG SE pins; run 34's closure round 1:
# 4,962 of 5,191), and every closure round rebuilt their tree, where SE pins were the router's usual DRT-1231 stops.
# This is a directive to the repairs and not a constraint, so the SDC keeps the port's budget: there the exception
# would match no path of either sign-off mode. The scan hops into SI pins stay timed, and the tree keeps the
# electrical repairs.
proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  set_false_path -from [get_ports scan_en]
}

proc load_stage {stage {file ""}} {
  global flow_dir design
  if {$file eq ""} { set file $flow_dir/$stage/$design.odb }
  read_physical
  read_db $file
  read_constraints
  set_parasitics
  apply_dont_use
}

proc save_stage {stage} {
  global flow_dir design
  # Repair, clock and fill cells come without supply connections
  global_connect
  file mkdir $flow_dir/$stage
  write_db $flow_dir/$stage/$design.odb
}

# The worst slack of a delay type at a scene, in ps, from its worst path. After the final stage's Vt swaps the
# timer's own worst slack read -971.6 ps while its failing endpoints, its total negative slack and a new session on
# the saved database all gave -39.6 ps (run 26).
proc worst_path_slack {delay scene} {
  set worst inf
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < $worst} { set worst $slack }
  }
  if {$worst eq "inf"} { error "no $delay path at $scene" }
  return $worst
}

proc report_stage {stage} {
  global flow_dir
  set file $flow_dir/$stage/timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 >> $file
  set summary [open $flow_dir/$stage/summary.rpt w]
  puts $summary "stage $stage"
  puts $summary [format "setup_wns_ps %.1f" [worst_path_slack max slow]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
  puts $summary [format "hold_wns_ps %.1f" [worst_path_slack min fast]]
  puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min -scene fast]]
  set block [ord::get_db_block]
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  puts $summary [format "instances %d" [llength [$block getInsts]]]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $area]
  foreach vt {L R SL} {
    puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
  }
  close $summary
  puts [read [open $flow_dir/$stage/summary.rpt]]
}

# REGIONS
# Units by instance name: a bank goes with its SRAM, the segment port to W, the control block to E,
# and the rest is left to region C.
proc region_of {name} {
  global bank_pattern region_banks region_units
  if {[regexp -- $bank_pattern $name -> bank]} {
    dict for {region banks} $region_banks {
      if {$bank in $banks} { return $region }
    }
  }
  dict for {region pattern} $region_units {
    if {[regexp -- $pattern $name]} { return $region }
  }
  return C
}

# Open spans between the SRAM pairs, {region {x0 x1}} in database units, halos left out
proc region_spans {} {
  global macro_master region_order macro_halo_x
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
  set walls {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend walls [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set walls [lsort -integer -index 0 $walls]
  set bounds [list [[$block getCoreArea] xMin]]
  foreach {west east} $walls {
    lappend bounds [expr {[lindex $west 0] - $halo}] [expr {[lindex $east 1] + $halo}]
  }
  lappend bounds [[$block getCoreArea] xMax]
  set spans [dict create]
  foreach region $region_order {low high} $bounds {
    dict set spans $region [list $low $high]
  }
  return $spans
}

# PICTURE
# Instances coloured by unit, written as a PNG beside the stage's database
proc write_picture {stage} {
  global flow_dir bank_pattern macro_master picture_units
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes $flow_dir/$stage/cells.txt
  set out [open $boxes w]
  set die [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $macro_master} {
      set unit sram
    } elseif {[string match TAPCELL* $master]} {
      set unit tap
    } elseif {[regexp -- $bank_pattern $name -> bank]} {
      set unit bank$bank
    } else {
      set unit other
      foreach {candidate pattern} $picture_units {
        if {[regexp -- $pattern $name]} {
          set unit $candidate
          break
        }
      }
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $out
  exec python3 flow/picture.py $boxes $flow_dir/$stage/$stage.png 2400
}
