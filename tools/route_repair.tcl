# ROUTING REPAIR
# The router can stop with a few markers left. Every one seen so far was a
# same-net notch on TopMetal1 over the SRAMs, where a via down to Metal5
# lands beside a wire next to a supply strap, and a plain reroute brought
# some of them back. The nets that the report names are routed again below
# TopMetal1, which costs a detour round the column but no via on that layer.
set block [ord::get_db_block]
set nets {}
set drc_report [expr {[info exists ::env(ECO_DRC_REPORT)] ? $::env(ECO_DRC_REPORT) : "$::env(REPORTS_DIR)/5_route_drc.rpt"}]
set report [open $drc_report]
foreach line [split [read $report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "the routing report names $name, which the design lacks" }
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
}
close $report

if {[llength $nets]} {
  puts "routing repair: [join [lmap net $nets {$net getName}] {, }] routed again below TopMetal1"
  global_route -start_incremental
  foreach net $nets {
    set timed_net [get_nets -quiet [$net getName]]
    if {![llength $timed_net]} { error "the timer finds no net [$net getName]" }
    set_net_routing -layers Metal2-Metal5 $timed_net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}
