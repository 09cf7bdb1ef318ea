# Procedures shared by the sessions of the release 1.1 ECO.

# A session on one ECO database in one mode, with both corners and, where
# given, the extracted parasitics of each.
proc eco_open {odb sdc {spef_dir ""}} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
  foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {$spef_dir ne ""} {
    read_spef -corner slow $spef_dir/slow.spef
    read_spef -corner fast $spef_dir/fast.spef
  }
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

# Cells that the start database has, of the same kind and in the same
# place, are locked while the legalizer places the others, and none of
# them may move.
proc place_new_cells {states_before} {
  # New cells keep clear of the wires of the nets at the pins, which the
  # router is to leave as they are and which would shut in their pins.
  set block [ord::get_db_block]
  set blockages {}
  set shape [odb::dbShape]
  foreach net [port_nets {}] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
      lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }

  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $states_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict get $states_before $name] ne $state} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

  set moved {}
  foreach inst $locked {
    set before [dict get $states_before [$inst getName]]
    if {[$inst getLocation] ne [lindex $before 1] || [$inst getOrient] ne [lindex $before 2]} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved]} { error "[llength $moved] placed cells moved, such as [lindex $moved 0]" }
}

# Nets whose pins changed, the nets of new or changed cells, and nets left
# without wires lose their wires, so that the incremental global route
# takes them up. Returns their names.
proc unwire_changed_nets {states_before pins_before} {
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set wired [expr {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
    if {!$wired || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [lsort [dict keys $touched]]
}

# Worst slacks and limit misses of the loaded mode.
proc timing_summary {channel label} {
  puts $channel "== $label"
  foreach corner {slow fast} {
    puts $channel [format "%-5s setup %8.3f ns  hold %8.3f ns" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts $channel "slew violations [sta::max_slew_violation_count]"
  puts $channel "capacitance violations [sta::max_capacitance_violation_count]"
  puts $channel "fanout violations [sta::max_fanout_violation_count]"
  foreach corner {slow fast} {
    foreach check {max min} {
      foreach path [find_timing_paths -corner $corner -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $path slack] >= 0} break
        puts $channel [format "%-5s %s %8.3f ns at %s from %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
          [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  flush $channel
}

# Register inputs that the ECO touched: inputs of new flops, and inputs on
# nets that the netlist update changed. The patch session lists them, and
# later sessions read the list.
proc write_touched_inputs {file release_cells changed_nets} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set new [expr {![dict exists $release_cells [$inst getName]]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {$new || [lsearch -sorted $changed_nets [$net getName]] >= 0} { puts $out [$iterm getName] }
    }
  }
  close $out
}

# The touched register inputs and all other register inputs, as pins.
proc register_inputs {} {
  set listed {}
  set names [open $::env(ECO_LAYOUT_DIR)/touched_inputs.txt]
  foreach name [split [string trim [read $names]] \n] { dict set listed $name 1 }
  close $names
  set touched {}
  set others {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B}} continue
      if {[$iterm getNet] eq "NULL"} continue
      if {[dict exists $listed [$iterm getName]]} {
        lappend touched {*}[get_pins [$iterm getName]]
      } else {
        lappend others {*}[get_pins -quiet [$iterm getName]]
      }
    }
  }
  if {[llength $touched] != [dict size $listed]} { error "[dict size $listed] touched inputs listed, [llength $touched] found" }
  return [list $touched $others]
}

proc changed_endpoint_hold {channel} {
  set pins [lindex [register_inputs] 0]
  foreach corner {slow fast} {
    set worst ""
    foreach path [find_timing_paths -corner $corner -path_delay min -to $pins -group_path_count 1 -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    puts $channel [format "%-5s hold %8.3f ns at the worst of %d touched register inputs, %s" $corner \
      [get_property $worst slack] [llength $pins] [get_full_name [get_property $worst endpoint]]]
  }
  flush $channel
}

# The router moves the wires of other nets to make way, dont_touch or not,
# but routes round special wires. The held nets' wires are set aside, their
# shapes stand in as special wires while the router runs, and the wires
# come back unchanged afterwards.
proc hold_nets {nets} {
  set held {}
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "net [$net getName] holds a block via" }
        odb::dbSBox_create $special $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
          [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $special
  }
  return $held
}

proc release_nets {held} {
  foreach {net wire special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}

# The nets at the pins, but for those listed.
proc port_nets {except} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $except [$net getName]] >= 0} continue
    lappend nets $net
  }
  return $nets
}

# A wire as a list of steps, and a wire built again from such a list, so
# that a wire outlives its net.
proc wire_steps {wire} {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while 1 {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH} {
      lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend steps [list rect {*}[$decoder getRect]]
    } elseif {$op in [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]} {
      continue
    } else {
      error "wire of [[$wire getNet] getName] has a step of kind $op that cannot be kept"
    }
  }
  return $steps
}

proc build_wire {net steps} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach step $steps {
    switch [lindex $step 0] {
      path { $encoder newPath [$tech findLayer [lindex $step 1]] [lindex $step 2] }
      junction { $encoder newPath [dict get $ids [lindex $step 1]] [lindex $step 2] }
      point { dict set ids [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3]] }
      point_ext { dict set ids [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4]] }
      via { dict set ids [lindex $step 1] [$encoder addTechVia [$tech findVia [lindex $step 2]]] }
      rect { $encoder addRect {*}[lrange $step 1 4] }
    }
  }
  $encoder end
}
