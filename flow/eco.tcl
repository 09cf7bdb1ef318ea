# ECO on the routed layout. The limits and the timing are repaired on the
# extracted parasitics of both corners, only the new and changed cells are
# placed again, and only the nets that they touch are routed again.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_DIR)/slow.spef
read_spef -corner fast $::env(ECO_DIR)/fast.spef

set block [ord::get_db_block]
set eco_report [open $::env(ECO_DIR)/eco.rpt w]
set limits_report [open $::env(ECO_DIR)/eco_limits.rpt w]

proc eco_summary {when} {
  set out $::eco_report
  puts $out "== $when"
  foreach corner {slow fast} {
    puts $out [format "%-5s setup %8.3f ns  hold %8.3f ns" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts $out "slew violations [sta::max_slew_violation_count]"
  puts $out "capacitance violations [sta::max_capacitance_violation_count]"
  puts $out "fanout violations [sta::max_fanout_violation_count]"
  foreach corner {slow fast} {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property $path slack] >= 0} break
      puts $out [format "%-5s hold %8.3f ns at %s from %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
  puts $out "limits: $::env(ECO_DIR)/eco_limits.rpt"
  puts $::limits_report "== $when"
  flush $::limits_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(ECO_DIR)/eco_limits.rpt
  flush $out
}

# STATE BEFORE THE REPAIR
eco_summary "routed layout, extracted"
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# REPAIR
remove_fillers
global_route -start_incremental
# The limits are repaired last, because buffers of the timing repair can
# drive more than their limit.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
# Sizing for the limits can speed up a padded path again (a BIST input into
# S3 lost 0.1 ns of hold that way), so hold is repaired once more.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# PLACEMENT OF NEW AND CHANGED CELLS
# Cells that the repair left alone are locked while the legalizer runs, so
# that only the new and resized cells move.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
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
  if {[dict exists $cells_before $name]} {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict get $cells_before $name] eq $state} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    if {[$net getSigType] eq "SIGNAL"} { dict set touched $name $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $eco_report "changed cells [llength $changed_cells], nets routed again [dict size $touched]"
flush $eco_report
global_route -end_incremental

eco_summary "repaired, extracted where the nets are unchanged"

# DETAILED ROUTE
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
close $eco_report
close $limits_report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
