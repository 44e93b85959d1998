# SLOWER VT TWIN
# The slower twin of a cell (SL to L, L to R) in the same footprint, or "" when there is none or it is barred
# by the flow's dont_use list or, in the kit-update ECO, by the updated kit's ban. vt_twin, its faster
# counterpart, is in flow/eco_procs.tcl.
proc vt_slower {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
  if {$twin eq "NULL"} { return "" }
  foreach pattern [concat $::dont_use [expr {[info exists ::banned] ? $::banned : {}}]] {
    if {$pattern ne "" && [string match $pattern [$twin getName]]} { return "" }
  }
  return $twin
}

proc pin_slack {pin delay} {
  set slack [get_property $pin slack_$delay]
  if {$slack eq "" || $slack eq "INF"} { return inf }
  return $slack
}

# HOLD BY VT
# The last hold misses at FF are port paths into the west port registers, which sit late on their trunk
# (LR-16). A gate on the worst hold path to a register's data pin that misses the target becomes its slower
# twin when its input on the path has the setup reserve at SS. All candidates of a round are swapped before
# the timer updates, and a swap that leaves that input under the reserve goes back. The data pins are read
# one by one and each path is searched on its own (hold_path_loads). After the clock-buffer swaps, one search
# for thousands of hold paths at the fast scene returns path ends without a path, and the next search aborts
# the session (LR-24).
proc repair_hold_vt {margin_ps setup_reserve_ps setup_floor_ps rounds} {
  set data_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![sequential [$inst getMaster]]} continue
    set pin [[sta::find_instance [$inst getName]] find_pin D]
    if {$pin ne "NULL" && $pin ne ""} { lappend data_pins $pin }
  }
  set swapped_all 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [lmap pin $data_pins {expr {[pin_slack $pin min] < $margin_ps ? $pin : [continue]}}]
    if {[llength $ends] == 0} break
    set candidates [dict create]
    set unread 0
    foreach end $ends {
      # A path that cannot be read is counted and its gates are left alone
      if {[catch {hold_path_loads $end} loads]} {
        if {[incr unread] <= 3} { puts "final: hold vt: the path to [get_full_name $end] was not read: $loads" }
        continue
      }
      foreach load $loads {
        set inst [sta::sta_to_db_inst [$load instance]]
        if {$inst eq "NULL" || [regexp {^(clkbuf|clock_|cfg_clock_)} [$inst getName]]} continue
        if {[pin_slack $load max] < $setup_reserve_ps} continue
        dict set candidates [$inst getName] $load
      }
    }
    set swapped {}
    dict for {name pin} $candidates {
      set inst [[ord::get_db_block] findInst $name]
      set before [$inst getMaster]
      set twin [vt_slower $before]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      lappend swapped [list $inst $before $pin]
    }
    set back {}
    foreach swap $swapped {
      lassign $swap inst before pin
      if {[pin_slack $pin max] < $setup_reserve_ps} { lappend back $swap }
    }
    foreach swap $back {
      lassign $swap inst before pin
      $inst swapMaster $before
    }
    set kept [expr {[llength $swapped] - [llength $back]}]
    incr swapped_all $kept
    puts [format "final: hold vt round %d: %d data pins under %.1f ps (%d paths not read), %d gates slower, %d back for setup; setup WNS %.1f ps, hold WNS %.1f ps" \
      $round [llength $ends] $margin_ps $unread $kept [llength $back] [worst_path_slack max slow] [worst_path_slack min fast]]
    if {$kept == 0} break
  }
  # One gate at a time
  # Gates on one path swapped together can take each other's setup room, so that every one of them goes
  # back. For each data pin still under the target, the gates on its worst hold path are tried one at a time
  # from the data pin back. A swap stays when the pin gains and the gate's input keeps the setup reserve, or
  # the setup floor for a pin that misses hold.
  set single 0
  set open {}
  foreach pin $data_pins {
    set slack [pin_slack $pin min]
    if {$slack < $margin_ps} { lappend open [list $pin $slack] }
  }
  # the 60 worst, so that the session's time stays bounded
  foreach item [lrange [lsort -real -index 1 $open] 0 59] {
    set end [lindex $item 0]
    if {[catch {hold_path_loads $end} loads]} continue
    foreach load $loads {
      set before_slack [pin_slack $end min]
      if {$before_slack >= $margin_ps} break
      set inst [sta::sta_to_db_inst [$load instance]]
      if {$inst eq "NULL" || [regexp {^(clkbuf|clock_|cfg_clock_)} [$inst getName]]} continue
      set before [$inst getMaster]
      set twin [vt_slower $before]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      # a data pin that misses hold may trade its gates' setup room down to the floor
      set floor [expr {$before_slack < 0 ? min($setup_reserve_ps, $setup_floor_ps) : $setup_reserve_ps}]
      if {[pin_slack $load max] < $floor || [pin_slack $end min] <= $before_slack} {
        $inst swapMaster $before
        continue
      }
      incr single
    }
  }
  incr swapped_all $single
  puts [format "final: hold vt, one gate at a time: %d gates slower; setup WNS %.1f ps, hold WNS %.1f ps" \
    $single [worst_path_slack max slow] [worst_path_slack min fast]]
  return $swapped_all
}

# USEFUL SKEW BY VT
# The last setup misses are crossbar select paths whose data gates are all SLVT already, captured through a
# gated subtree whose registers launch paths with hundreds of ps to spare. For each endpoint under the
# target, the clock buffers of the capture's own subtree, from its leaf upwards, become their slower twin
# one at a time. A swap stays only if the endpoint gains, every register below the buffer keeps the setup
# reserve on the paths it launches and the hold margin on the paths it captures, and no clock pin below it
# exceeds the slew bound at the slow scene. Where the capture side is spent, the launch register's buffers
# become their faster twin under the mirrored tests. Trunk buffers (clock_*) and clock gates keep their
# cells, and so does a subtree that holds a port register, whose arrival sets the port budgets.
proc subtree_registers {inst} {
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return {} }
  lmap iterm [tree_sinks [$out getNet]] {
    expr {[sequential [[$iterm getInst] getMaster]] ? [[$iterm getInst] getName] : [continue]}
  }
}

# Clock buffers above a register's clock pin, the leaf first, up to the first clock gate or trunk buffer
proc clock_buffers_above {register levels} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $register] findITerm CLK]
  set buffers {}
  while {[llength $buffers] < $levels} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    lappend buffers $inst
    set iterm [$inst findITerm A]
  }
  return $buffers
}

# Worst slacks of the registers below a clock buffer: {launch capture_hold capture_setup clock_slew
# launch_hold}
proc subtree_slacks {registers} {
  set launch inf
  set launch_hold inf
  set hold inf
  set setup inf
  set slew 0.0
  foreach name $registers {
    set inst [sta::find_instance $name]
    foreach port {Q QN} {
      set pin [$inst find_pin $port]
      if {$pin ne "NULL" && $pin ne ""} {
        set launch [tcl::mathfunc::min $launch [pin_slack $pin max]]
        set launch_hold [tcl::mathfunc::min $launch_hold [pin_slack $pin min]]
      }
    }
    foreach port {D SI SE} {
      set pin [$inst find_pin $port]
      if {$pin eq "NULL" || $pin eq ""} continue
      set hold [tcl::mathfunc::min $hold [pin_slack $pin min]]
      set setup [tcl::mathfunc::min $setup [pin_slack $pin max]]
    }
    set pin [$inst find_pin CLK]
    if {$pin ne "NULL" && $pin ne ""} {
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
  }
  return [list $launch $hold $setup $slew $launch_hold]
}

proc skew_clock_vt {target_ps reserve_ps margin_ps slew_ps levels} {
  global port_register_names
  set block [ord::get_db_block]
  set swapped 0
  set tried [dict create]
  # The path ends lose their objects once a cell is swapped, so the endpoints and their registers are named
  # first. A path's pins run from the endpoint back through the launch clock's tree, and the launch register
  # is the first register output on the way.
  set ends {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max $target_ps] {
    set end_pin [$end pin]
    # an output port has no capture register and no clock below the block
    if {[$end_pin is_top_level_port]} continue
    set end_inst [sta::sta_to_db_inst [$end_pin instance]]
    if {$end_inst eq "NULL" || $end_inst eq ""} continue
    set sides [list capture [$end_inst getName]]
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || ![$pin is_driver]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [sequential [$inst getMaster]]} {
        lappend sides launch [$inst getName]
        break
      }
    }
    lappend ends [list [get_full_name $end_pin] $sides]
  }
  foreach item $ends {
    lassign $item end_name sides
    regexp {^(.*)/([^/]+)$} $end_name -> end_inst end_port
    set end_pin [[sta::find_instance $end_inst] find_pin $end_port]
    foreach {side register} $sides {
      foreach buffer [clock_buffers_above $register $levels] {
        if {[pin_slack $end_pin max] >= $target_ps} break
        set name [$buffer getName]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set before [$buffer getMaster]
        set twin [expr {$side eq "capture" ? [vt_slower $before] : [vt_twin $before]}]
        if {$twin eq ""} continue
        set registers [subtree_registers $buffer]
        if {[llength [lmap r $registers {expr {[dict exists $port_register_names $r] ? 1 : [continue]}}]]} {
          puts "final: skew: $name keeps its cell: a port register lies below it"
          break
        }
        set slack_before [pin_slack $end_pin max]
        lassign [subtree_slacks $registers] launch_before hold_before setup_before
        $buffer swapMaster $twin
        set slack_after [pin_slack $end_pin max]
        lassign [subtree_slacks $registers] launch hold setup slew
        # The tests take a bound that a register already missed as no worse than it was
        set ok [expr {$slack_after > $slack_before && $slew <= $slew_ps}]
        if {$side eq "capture"} {
          set ok [expr {$ok && $launch >= min($reserve_ps, $launch_before) && $hold >= min($margin_ps, $hold_before)}]
        } else {
          set ok [expr {$ok && $setup >= min($reserve_ps, $setup_before) && $hold >= min($margin_ps, $hold_before)}]
        }
        puts [format "final: skew %s %s %s -> %s (%d registers): endpoint %.1f -> %.1f ps, launch %.1f, hold %.1f, setup %.1f, clock slew %.1f ps: %s" \
          $side $name [$before getName] [$twin getName] [llength $registers] $slack_before $slack_after $launch $hold $setup $slew \
          [expr {$ok ? "kept" : "back"}]]
        if {!$ok} {
          $buffer swapMaster $before
          break
        }
        incr swapped
      }
    }
    puts [format "final: skew: %s at %.1f ps" $end_name [pin_slack $end_pin max]]
  }
  return $swapped
}

# HOLD BY CLOCK VT
# The port paths from hs_rd_valid and hs_rd_data into the west port registers can still miss hold once every
# gate on them with setup room is in RVT, since those registers are clocked late against the port budget's
# reference at FF (LR-16). For each data pin still under the hold target (the 60 worst), the clock buffers
# above its register, from the leaf up, become their faster twin one at a time, so that the capture comes
# earlier. A swap stays only if the pin gains, every register below keeps the setup target (or what it had,
# if less, or else the setup floor) on the paths it captures and the hold target on the paths it launches,
# and no clock pin below exceeds the slew bound. Port registers take part, since their window at sign-off is
# 45.45 ps about their mean and leaves room for such a swap.
proc hold_clock_vt {margin_ps setup_ps setup_floor_ps slew_ps levels} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![sequential [$inst getMaster]]} continue
    set pin [[sta::find_instance [$inst getName]] find_pin D]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [pin_slack $pin min]
    if {$slack < $margin_ps} { lappend open [list [$inst getName] $slack] }
  }
  set swapped 0
  set tried [dict create]
  foreach item [lrange [lsort -real -index 1 $open] 0 59] {
    set register [lindex $item 0]
    set end_pin [[sta::find_instance $register] find_pin D]
    foreach buffer [clock_buffers_above $register $levels] {
      if {[pin_slack $end_pin min] >= $margin_ps} break
      set name [$buffer getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set before [$buffer getMaster]
      set twin [vt_twin $before]
      if {$twin eq ""} continue
      set registers [subtree_registers $buffer]
      set slack_before [pin_slack $end_pin min]
      lassign [subtree_slacks $registers] - - setup_before - launch_hold_before
      $buffer swapMaster $twin
      set slack_after [pin_slack $end_pin min]
      lassign [subtree_slacks $registers] launch hold setup slew launch_hold
      # A hold miss is traded for setup down to the floor, because the port registers' captures keep only 0 to
      # 5 ps of setup
      set ok [expr {$slack_after > $slack_before && $slew <= $slew_ps \
        && ($setup >= min($setup_ps, $setup_before) || $setup >= $setup_floor_ps) \
        && $launch_hold >= min($margin_ps, $launch_hold_before)}]
      puts [format "final: hold clock %s %s -> %s (%d registers): %s %.1f -> %.1f ps, captures' setup %.1f, launches' hold %.1f, clock slew %.1f ps: %s" \
        $name [$before getName] [$twin getName] [llength $registers] $register $slack_before $slack_after $setup $launch_hold $slew \
        [expr {$ok ? "kept" : "back"}]]
      if {!$ok} {
        $buffer swapMaster $before
        break
      }
      incr swapped
    }
  }
  puts [format "final: hold clock: %d clock buffers faster; setup WNS %.1f ps, hold WNS %.1f ps" \
    $swapped [worst_path_slack max slow] [worst_path_slack min fast]]
  return $swapped
}
