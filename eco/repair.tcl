# Repair of one mode on the extracted ECO layout. Cells of release 1.0 are
# kept as they are, so the repair sizes only new cells and adds buffers,
# and only its own cells are placed.
source $::env(ECO_SCRIPTS)/common.tcl
eco_open $::env(ECO_ODB) $::env(ECO_SDC) $::env(ECO_SPEF_DIR)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set repair_report [open $::env(ECO_REPORT) w]
timing_summary $repair_report "$mode mode before the repair, extracted"

# Release 1.0's cells are also locked in place, since hold repair shifts
# neighbours to make room for its cells.
set kept {}
set names [open $::env(ECO_LAYOUT_DIR)/release_cells.txt]
foreach name [split [string trim [read $names]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
close $names

# The nets at the pins are held too, so that the abstract stays as it is.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}
puts $repair_report "release 1.0 cells kept as they are: [llength $kept]"

set states_before [cell_states]
set pins_before [net_pins]

# REPAIR
# Setup is repaired in the functional mode only, since the shift mode's
# period leaves far more slack. The limits come last, as in release 1.0's
# ECO, because timing buffers can drive past them.
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again

# The register inputs that the ECO touched keep the flow's own hold margin
# of release 1.0. The other inputs are left out of this pass by false paths
# that live only in this session.
lassign [register_inputs] touched_pins other_pins
set_false_path -hold -to $other_pins
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)

# PLACEMENT AND ROUTING
foreach inst $kept { $inst setPlacementStatus PLACED }
place_new_cells $states_before
set touched [unwire_changed_nets $states_before $pins_before]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $states_before [$inst getName]]} { incr added }
}
puts $repair_report "cells added $added, nets routed again [llength $touched]"
global_route -end_incremental
timing_summary $repair_report "$mode mode repaired, extracted where the nets are unchanged"
set held [hold_nets [port_nets {}]]
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
if {[info exists ::env(ROUTE_REPAIR_TCL)]} { source $::env(ROUTE_REPAIR_TCL) }
release_nets $held
close $repair_report
write_db $::env(ECO_OUT_ODB)
