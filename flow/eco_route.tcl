# Placement and routing of an ECO on the routed layout, shared by the ECO
# rounds (flow/eco.tcl) and the clock tree's power recovery
# (flow/clock_power.tcl). Only new and changed cells are placed again, and
# only the nets that they touch are routed again.

# The cells and the pins of every net before the change.
proc eco_record_state {} {
  set block [ord::get_db_block]
  set ::cells_before {}
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::pins_before {}
  foreach net [$block getNets] {
    dict set ::pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
}

# PLACEMENT OF NEW AND CHANGED CELLS, GLOBAL ROUTE OF THEIR NETS
# To be called between global_route -start_incremental, ahead of the change,
# and the detailed route. Cells that the change left alone are locked while
# the legalizer runs, so that only the new and resized cells move. The nets
# of the given types (SIGNAL, CLOCK) at their pins are routed again.
proc eco_place_and_route_globally {report types} {
  set block [ord::get_db_block]
  set changed_cells {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq $state} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed_cells $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # NETS ROUTED AGAIN
  set touched {}
  foreach inst $changed_cells {
    set name [$inst getName]
    if {[dict exists $::cells_before $name]} {
      set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {[dict get $::cells_before $name] eq $state} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in $types} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
      if {[$net getSigType] in $types} { dict set touched $name $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $report "changed cells [llength $changed_cells], nets routed again [dict size $touched]"
  flush $report
  global_route -end_incremental
}

# DETAILED ROUTE, ANTENNAS AND FILL
proc eco_route_and_fill {} {
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  if {[info exists ::env(ROUTE_REPAIR_TCL)]} { source $::env(ROUTE_REPAIR_TCL) }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    if {[info exists ::env(ROUTE_REPAIR_TCL)]} { source $::env(ROUTE_REPAIR_TCL) }
    incr rounds
  }
  if {[check_antennas]} { error "antenna violations remain after $rounds rounds of repair" }
  set markers [open $::env(ECO_DRC_REPORT)]
  set count [regexp -all -line {^\s*violation type:} [read $markers]]
  close $markers
  if {$count} { error "$count routing markers remain, see $::env(ECO_DRC_REPORT)" }

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
