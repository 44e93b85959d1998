# Compares the placement estimate of each net's wire capacitance and of the worst setup paths' slack with
# the extracted ones, on a routed database and its SPEF: the data nets of the worst setup paths at SS, and
# every 40th signal net of the block. The closure rounds' repairs see the nets that they make or change on
# that estimate. Run from the repository's root:
#   PROBE_ODB=... PROBE_SPEF=... PROBE_OUT=... openroad -no_init -exit scripts/probe_estimate.tcl
source flow/setup.tcl
source flow/clock_trunk.tcl
set ::clock_tree_built 1
load_stage probe $::env(PROBE_ODB)
foreach corner {slow fast} { read_spef -corner $corner $::env(PROBE_SPEF) }
read_sdc $sdc_file
set path_count [expr {[info exists ::env(PROBE_PATHS)] ? $::env(PROBE_PATHS) : 40}]
set scene [sta::find_scene slow]

# Data nets of the worst setup paths at SS, one path an endpoint
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] == 0} { error "no setup paths found" }
set path_nets {}
set ends {}
foreach path $paths {
  set pins [[$path path] pins]
  set end_pin [[$path path] pin]
  dict set ends [get_full_name $end_pin] $end_pin
  foreach pin $pins {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set net [$pin net]
      if {$net ne "NULL"} { dict set path_nets [get_full_name $net] 1 }
    }
  }
}
set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
if {[dict size $path_nets] == 0} { error "no data nets found on the setup paths" }
set sample {}
set index 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  if {[incr index] % 40 == 0 && ![dict exists $clock_nets $name]} { dict set sample $name 1 }
}

proc read_caps {names} {
  global scene
  set caps {}
  foreach name $names {
    dict set caps $name [sta::Net_wire_capacitance [get_nets $name] $scene max]
  }
  return $caps
}
proc read_slacks {ends} {
  set slacks {}
  foreach end [dict keys $ends] {
    dict set slacks $end [get_property [dict get $ends $end] slack_max]
  }
  return $slacks
}
set all_names [lsort -unique [concat [dict keys $path_nets] [dict keys $sample]]]
set ext_caps [read_caps $all_names]
foreach name [lrange $all_names 0 4] {
  puts "probe: $name extracted [dict get $ext_caps $name] total [sta::Net_capacitance [get_nets $name] $scene max]"
}
set ext_slacks [read_slacks $ends]
estimate_parasitics -placement
set est_caps [read_caps $all_names]
foreach name [lrange $all_names 0 4] {
  puts "probe: $name estimated [dict get $est_caps $name] total [sta::Net_capacitance [get_nets $name] $scene max]"
}
set est_slacks [read_slacks $ends]

proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n == 0} { error "no values for a median" }
  return [lindex $sorted [expr {$n / 2}]]
}
set out [open $::env(PROBE_OUT) w]
puts $out "Placement estimate against extraction at SS, [clock format [clock seconds] -gmt 1]"
puts $out "database $::env(PROBE_ODB)"
puts $out "SPEF $::env(PROBE_SPEF)"
foreach {title set} [list "worst path data nets" $path_nets "every 40th net" $sample] {
  set ratios {}
  set ext_sum 0.0
  set est_sum 0.0
  foreach name [dict keys $set] {
    set e [dict get $ext_caps $name]
    set s [dict get $est_caps $name]
    set ext_sum [expr {$ext_sum + $e}]
    set est_sum [expr {$est_sum + $s}]
    if {$s > 0.05e-15} { lappend ratios [expr {$e / $s}] }
  }
  puts $out [format "%-22s nets %6d  extracted %9.1f fF  estimated %9.1f fF  sum ratio %.3f  median ratio %.3f (nets over 0.05 fF: %d)" \
    $title [dict size $set] [expr {$ext_sum * 1e15}] [expr {$est_sum * 1e15}] [expr {$est_sum > 0 ? $ext_sum / $est_sum : 0}] [median $ratios] [llength $ratios]]
}
puts $out "\nWorst path data nets, wire capacitance in fF"
puts $out [format "%-60s %9s %9s %6s %5s" net extracted estimated ratio pins]
foreach name [lsort [dict keys $path_nets]] {
  set e [expr {[dict get $ext_caps $name] * 1e15}]
  set s [expr {[dict get $est_caps $name] * 1e15}]
  puts $out [format "%-60s %9.2f %9.2f %6.2f %5d" $name $e $s [expr {$s > 0 ? $e / $s : 0}] \
    [llength [get_pins -quiet -of_objects [get_nets $name]]]]
}
puts $out "\nEndpoints, setup slack at SS in ps"
puts $out [format "%-60s %9s %9s %8s" endpoint extracted estimated gap]
foreach end [dict keys $ends] {
  set e [dict get $ext_slacks $end]
  set s [dict get $est_slacks $end]
  puts $out [format "%-60s %9.1f %9.1f %8.1f" $end $e $s [expr {$s - $e}]]
}
close $out
