# SCAN SWAP
# SDFH has the pins of DFFHQN (D, CLK, QN) plus SE and SI. odb swaps only masters with equal pin
# counts, so each flop is made anew under its own name and its nets are joined again.
# The synchroniser flops keep their plain flops and stay off the chains. Synthesis lists their cells,
# and every one of them must also match the name pattern that the floorplan check uses.
proc swap_scan_flops {synchroniser_file} {
  global no_scan_pattern flow_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }
  set synchronisers [dict create]
  set in [open $synchroniser_file]
  foreach line [split [read $in] \n] {
    if {[regexp {^[^/]+/\\?(.+)$} [string trim $line] -> name]} { dict set synchronisers $name 1 }
  }
  close $in
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $name -> size vt]} continue
    if {[dict exists $synchronisers [$inst getName]]} {
      if {![regexp -- $no_scan_pattern [$inst getName]]} {
        error "synchroniser flop [$inst getName] does not match no_scan_pattern"
      }
      lappend kept [$inst getName]
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  file mkdir $flow_dir/floorplan
  set log [open $flow_dir/floorplan/scan_swap.rpt w]
  puts $log "swapped $swapped"
  puts $log "kept [llength $kept]"
  foreach name $kept { puts $log "  $name" }
  close $log
  puts "scan: $swapped flops swapped, [llength $kept] synchroniser flops kept"
}

# SCAN STITCH
# Chains are cut by location from the placed flops. Chains 0 to 14 take the core_clk flops in equal
# counts, in stripes from west to east. Each chain runs west along the upper half of its stripe and
# back east along the lower half. The last chain takes the cfg_clk flops. SDFH has only QN, so every
# stage inverts the shifted data.
# Every chain begins and ends at the flop of its domain nearest its scan_in and scan_out ports, so that the
# port paths stay short and the long hop to a western stripe is a register-to-register path with the
# whole cycle. A western chain that began at its stripe missed setup from scan_in by up to 65 ps (run 37).
proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {chain {head tail}}: the flops nearest each chain's ports, taken in chain order, each flop once
proc port_end_flops {core_flops domain_flops} {
  global scan_chains scan_cfg_chain
  set taken [dict create]
  set ends [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pool [expr {$chain == $scan_cfg_chain ? $domain_flops : $core_flops}]
    set pair {}
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [port_location $port] px py
      set best ""
      set best_distance inf
      foreach inst $pool {
        if {[dict exists $taken [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
      if {$best eq ""} { error "no flop left for $port" }
      dict set taken [$best getName] 1
      lappend pair $best
    }
    dict set ends $chain $pair
  }
  return $ends
}

proc chain_order {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set upper [lrange $points $half end]
  set lower [lrange $points 0 [expr {$half - 1}]]
  set column [expr {round(4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set order {}
  foreach {part direction} [list $upper west $lower east] {
    set keyed {}
    foreach point $part {
      lassign $point inst x y
      set band [expr {$x / $column}]
      if {$direction eq "west"} { set band [expr {-$band}] }
      set rank [expr {($band % 2 == 0) ? $y : -$y}]
      lappend keyed [list $inst $band $rank]
    }
    foreach point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc stitch_scan_chains {chain_file} {
  global scan_chains scan_cfg_chain buffer_cell
  set block [ord::get_db_block]

  set cfg_flops {}
  foreach cell [all_registers -clock cfg_clk -cells] {
    dict set cfg_flops [[sta::sta_to_db_inst $cell] getName] 1
  }
  set core_flops {}
  set domain_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $cfg_flops [$inst getName]]} {
      lappend domain_flops $inst
    } else {
      lappend core_flops $inst
    }
  }

  # Port ends first, then the core chains in stripes of equal count
  set ends [port_end_flops $core_flops $domain_flops]
  set inner [dict create]
  dict for {chain pair} $ends {
    foreach inst $pair { dict set inner [$inst getName] 1 }
  }
  set core_chains [expr {$scan_chains - 1}]
  set by_x {}
  foreach inst $core_flops {
    if {[dict exists $inner [$inst getName]]} continue
    lappend by_x [list $inst [lindex [$inst getLocation] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set stripe {}
    foreach item [lrange $by_x $first $last] { lappend stripe [lindex $item 0] }
    lassign [dict get $ends $chain] head tail
    lappend chains [list $head {*}[chain_order $stripe] $tail]
  }
  set stripe {}
  foreach inst $domain_flops {
    if {![dict exists $inner [$inst getName]]} { lappend stripe $inst }
  }
  lassign [dict get $ends $scan_cfg_chain] head tail
  lappend chains [list $head {*}[chain_order $stripe] $tail]

  set file [open $chain_file w]
  puts $file "# chain length scan_in scan_out, then the flops from scan_in to scan_out"
  puts $file "# every flop inverts: SI takes the QN of the flop before"
  set chain 0
  foreach order $chains {
    set scan_in [$block findNet "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan ports of chain $chain not found"
    }
    set previous $scan_in
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_out $scan_out $previous [lindex $order end]
    puts $file "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order { puts $file "  [$inst getName]" }
    incr chain
  }
  close $file
  puts "scan: [llength $chains] chains, [llength $core_flops] core_clk and [llength $domain_flops] cfg_clk flops"
}

# The RTL ties scan_out low. The tie is cut off and a buffer from the chain's last QN drives the port.
proc connect_scan_out {bterm qn_net last_inst} {
  global buffer_cell
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} { incr loads }
        }
        if {$loads == 0} { odb::dbInst_destroy $driver }
      }
    }
  }
  set master [[ord::get_db] findMaster $buffer_cell]
  set name "[$bterm getName]_buffer"
  regsub -all {[\[\]]} $name _ name
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$last_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $qn_net
  [$buffer findITerm Y] connect $port_net
}

# SCAN RESTITCH BY CLOCK BRANCH
# The chains cut by location at placement hop between registers of different clock branches, which the
# tree clocks up to 100 ps apart: in run 17, 15,937 of the 20,276 hold cells sat on such shift paths.
# Once the tree is built, the chains are laid anew along the tree: region by region from west to east,
# branch by branch (the region's ungated tree and each clock gate's tree), and leaf by leaf within a
# branch, so that most hops join two registers on one leaf buffer and the rest two leaves of one branch.
# Leaves run in a serpentine of 10 um columns by their centroid, and the registers of a leaf from the
# nearest one on. The core_clk order is cut into chains of equal count; the cfg_clk registers keep the
# last chain. Each chain keeps its scan-in net, its first and last flops beside its ports and its scan-out
# buffer from placement.
proc serpentine {items column} {
  # items: {key x y}; returns the keys in columns west to east, alternately up and down
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set band [expr {int(floor($x / $column))}]
    lappend keyed [list $key $band [expr {$band % 2 ? -$y : $y}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]
}

proc nearest_order {insts x y} {
  set order {}
  set left [lmap inst $insts {list $inst {*}[$inst getLocation]}]
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc restitch_scan_chains {old_chain_file chain_file branches region_order} {
  global scan_chains scan_cfg_chain
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Scan-in nets, port end flops and scan-out buffers of the chains laid at placement
  set heads {}
  set ends {}
  set old_chain [dict create]
  set old_count 0
  set in [open $old_chain_file]
  set chain -1
  set names {}
  foreach line [concat [split [read $in] \n] [list "chain end"]] {
    if {[regexp {^chain ([0-9]+|end)} $line -> next]} {
      if {[llength $names]} {
        set head [$block findInst [lindex $names 0]]
        lappend heads [[$head findITerm SI] getNet]
        lappend ends [list $head [$block findInst [lindex $names end]]]
      }
      set chain $next
      set names {}
      continue
    }
    if {$chain < 0 || ![regexp {^  (\S+)$} $line -> name]} continue
    incr old_count
    dict set old_chain $name $chain
    lappend names $name
  }
  close $in
  if {[llength $heads] != $scan_chains} { error "restitch: [llength $heads] chains read, $scan_chains expected" }
  set inner [dict create]
  foreach pair $ends {
    foreach inst $pair { dict set inner [$inst getName] 1 }
  }
  if {[dict size $inner] != 2 * $scan_chains} { error "restitch: a chain with one flop, or an end flop on two chains" }

  # Registers by region, branch and leaf
  set core_order {}
  set cfg_order {}
  set x 0
  set y 0
  foreach region [concat $region_order cfg] {
    set branch_items {}
    dict for {branch names} [dict get $branches $region] {
      set leaves [dict create]
      foreach name $names {
        set inst [$block findInst $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $inner $name]} continue
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
      }
      if {![dict size $leaves]} continue
      set leaf_items {}
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      dict for {net insts} $leaves {
        set lx 0.0
        set ly 0.0
        foreach inst $insts {
          lassign [$inst getLocation] ix iy
          set lx [expr {$lx + $ix}]
          set ly [expr {$ly + $iy}]
        }
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
        incr count [llength $insts]
        lappend leaf_items [list $insts [expr {$lx / [llength $insts]}] [expr {$ly / [llength $insts]}]]
      }
      lappend branch_items [list $leaf_items [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    foreach leaf_items [serpentine $branch_items [expr {40.0 * $dbu}]] {
      foreach insts [serpentine $leaf_items [expr {10.0 * $dbu}]] {
        set ordered [nearest_order $insts $x $y]
        lassign [[lindex $ordered end] getLocation] x y
        if {$region eq "cfg"} { lappend cfg_order {*}$ordered } else { lappend core_order {*}$ordered }
      }
    }
  }
  # Registers that no branch reaches keep their old chain's domain and go last, in location order
  set seen $inner
  foreach inst [concat $core_order $cfg_order] { dict set seen [$inst getName] 1 }
  if {[dict size $seen] != [llength $core_order] + [llength $cfg_order] + [dict size $inner]} {
    error "restitch: a register on two branches"
  }
  set rest {}
  dict for {name chain} $old_chain {
    if {[dict exists $seen $name]} continue
    set inst [$block findInst $name]
    lappend rest [list [list $inst $chain] {*}[$inst getLocation]]
  }
  foreach item [serpentine $rest [expr {10.0 * $dbu}]] {
    lassign $item inst chain
    if {$chain == $scan_cfg_chain} { lappend cfg_order $inst } else { lappend core_order $inst }
  }
  puts "scan: [llength $rest] registers on no branch of the tree, appended by location"
  set total [expr {[llength $core_order] + [llength $cfg_order] + [dict size $inner]}]
  if {$total != $old_count} { error "restitch: $total registers ordered, $old_count on the chains" }

  set core_chains [expr {$scan_chains - 1}]
  set chains {}
  set count [llength $core_order]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_order [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  }
  lappend chains $cfg_order

  set file [open $chain_file w]
  puts $file "# chain length scan_in scan_out, then the flops from scan_in to scan_out"
  puts $file "# every flop inverts: SI takes the QN of the flop before"
  puts $file "# laid along the clock tree: region, branch, leaf"
  set chain 0
  foreach order $chains {
    lassign [lindex $ends $chain] head tail
    set order [list $head {*}$order $tail]
    set previous [lindex $heads $chain]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    set buffer [$block findInst "scan_out_${chain}__buffer"]
    if {$buffer eq "NULL"} { error "restitch: no scan-out buffer for chain $chain" }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    puts $file "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order { puts $file "  [$inst getName]" }
    incr chain
  }
  close $file
  puts "scan: chains laid along the tree, [llength $core_order] core_clk and [llength $cfg_order] cfg_clk flops"
}
