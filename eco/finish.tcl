# Antenna repair, fill and supply connection on the repaired ECO layout.
source $::env(ECO_SCRIPTS)/common.tcl
eco_open $::env(ECO_ODB) $::env(SDC_FUNC_FILE)
set finish_report [open $::env(ECO_REPORT) w]

# ANTENNAS
# Each round of diodes is routed again, as in release 1.0's ECO.
set rounds 0
while {[check_antennas]} {
  if {$rounds == 3} { error "antenna violations remain after $rounds rounds of repair" }
  repair_antennas
  set held [hold_nets [port_nets {}]]
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  if {[info exists ::env(ROUTE_REPAIR_TCL)]} { source $::env(ROUTE_REPAIR_TCL) }
  release_nets $held
  incr rounds
}
puts $finish_report "antenna repair rounds: $rounds"

# ROUTING MARKERS
# The last detailed route of the ECO must have left none.
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set markers [open $::env(ECO_DRC_REPORT)]
  set count [regexp -all -line {^\s*violation type:} [read $markers]]
  close $markers
  if {$count} { error "$count routing markers remain, see $::env(ECO_DRC_REPORT)" }
}

# FILL
# Gaps that the ECO left alone get the same fill cells, under the same
# names, as in release 1.0.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts $finish_report "placement checked, fill placed"
close $finish_report
write_db $::env(ECO_OUT_ODB)
