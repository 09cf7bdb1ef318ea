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
  set moved {}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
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
