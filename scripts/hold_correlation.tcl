# Hold slack of every endpoint at the fast corner, once with the placement
# estimate of the wires that the flow's hold repair after the clock tree
# works on, and once with the extracted parasitics that sign-off reads, on
# one routed database. One corner is loaded, as sign-off times it.
#   ODB, SDC, LIBERTY (fast libraries), SPEF, RC_SCRIPT (the platform's
#   wire values), SLACKS (output table)
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

proc hold_slacks {} {
  set slacks {}
  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
  if {![llength $ends]} { error "no hold paths" }
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
  }
  return $slacks
}

estimate_parasitics -placement
set estimated [hold_slacks]
read_spef $::env(SPEF)
set extracted [hold_slacks]

set out [open $::env(SLACKS) w]
puts $out "endpoint\testimated\textracted"
set count 0
dict for {pin slack} $extracted {
  if {![dict exists $estimated $pin]} continue
  puts $out [format "%s\t%.6f\t%.6f" $pin [dict get $estimated $pin] $slack]
  incr count
}
close $out
if {$count < 1000} { error "only $count endpoints in both sets" }
puts "hold correlation: $count endpoints"
