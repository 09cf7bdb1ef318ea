# POWER RECOVERY IN THE DATA CELLS, ON THE ROUTED LAYOUT
# Release 4.2's power recovery after its timing ECO, with the PDK's cell
# Liberty 0.1.4 and the layout's own extraction, one timing scene for each
# mode and corner. Each cell above the smallest drive of its function is
# taken one size down, in turn, and keeps the smaller size only if:
# - every path through it keeps POWER_SETUP_FLOOR of setup slack at the
#   slow corner in both modes;
# - the worst setup slack of every scene stays at least at the floor, or
#   where it started if that was lower, and so does the worst hold slack
#   with POWER_HOLD_FLOOR;
# - no slew, capacitance or fanout violation is added.
# Spare cells, cells held from the repairs, clock drivers, the cells of the
# timing ECO (skew and hold buffers), the masters in POWER_KEEP and cells
# on a net with more than POWER_NET_LIMIT um of wire keep their size. A smaller cell
# keeps its origin, so nothing moves; the nets at its pins are routed again
# and the sites that it frees are filled.
source [file join [file dirname [info script]] eco_session.tcl]

set report [open $::env(ECO_REPORT) w]
proc report {line} {
  puts $::report $line
  flush $::report
}
report "spare cells held: [hold_spare_cells]"
set setup_floor $::env(POWER_SETUP_FLOOR)
set hold_floor $::env(POWER_HOLD_FLOOR)

proc limit_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
proc summary {when} {
  report "== $when"
  dict for {scene pair} [slacks] {
    lassign $pair setup hold
    report [format "%-10s setup %8.3f ns  hold %8.3f ns" $scene $setup $hold]
  }
  report "slew, capacitance and fanout violations [limit_counts]"
}
summary "start, on the start layout's extraction"
eco_record_state
global_route -start_incremental
set floors {}
dict for {scene pair} [slacks] {
  lassign $pair setup hold
  dict set floors $scene [list [expr {min($setup, $setup_floor)}] [expr {min($hold, $hold_floor)}]]
}
set start_limits [limit_counts]
proc floors_kept {} {
  dict for {scene pair} [slacks] {
    lassign $pair setup hold
    lassign [dict get $::floors $scene] s h
    if {$setup < $s - 1e-4 || $hold < $h - 1e-4} { return 0 }
  }
  set counts [limit_counts]
  foreach now $counts before $::start_limits {
    if {$now > $before} { return 0 }
  }
  return 1
}

# CANDIDATES
# The next smaller size of each cell's function, largest cells first.
set dont_use [split $::env(DONT_USE_CELLS)]
proc smaller_size {master} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> stem drive]} { return "" }
  set smaller {}
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_property $cell name]
    if {[regexp "^${stem}_(\[0-9\]+)\$" $name -> d] && $d < $drive && [lsearch -exact $::dont_use $name] < 0} {
      lappend smaller [list $d $name]
    }
  }
  if {![llength $smaller]} { return "" }
  return [lindex [lsort -integer -decreasing -index 0 [lsort -unique $smaller]] 0 1]
}
set keep [split $::env(POWER_KEEP)]
# A resized cell's nets are routed again whole. On the first layout of
# release 4.3 the incremental route gave the BIST inputs' trunk nets, 600 um
# long, up to four times their wire capacitance (0.09 to 0.42 pF), and
# their paths into the SRAMs missed setup by 0.43 ns, so cells on long
# nets keep their size.
set net_limit [expr {round($::env(POWER_NET_LIMIT) * [$block getDbUnitsPerMicron])}]
set candidates {}
set long_kept 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $keep $master] >= 0} continue
  if {![regexp {_([0-9]+)$} $master -> drive] || $drive < 2} continue
  set clock 0
  set long 0
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getLength] > $net_limit} { set long 1 }
    if {![$iterm isOutputSignal]} continue
    if {[$net getSigType] eq "CLOCK"} { set clock 1 }
    set output "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {$clock || $output eq ""} continue
  if {$long} { incr long_kept; continue }
  set smaller [smaller_size $master]
  if {$smaller eq ""} continue
  lappend candidates [list $drive [$inst getName] $master $smaller $output]
}
set candidates [lsort -integer -decreasing -index 0 $candidates]
report "candidates [llength $candidates], kept for a net over $::env(POWER_NET_LIMIT) um $long_kept"

# TRIALS
set changed {}
set tried 0
foreach candidate $candidates {
  lassign $candidate drive name master smaller output
  incr tried
  set pin [get_pins $output]
  set before_func [path_slack func_slow max -through $pin]
  if {$before_func eq "" || $before_func < $setup_floor + 0.02} continue
  replace_cell $name $smaller
  set ok 1
  foreach scene {func_slow shift_slow} {
    set s [path_slack $scene max -through $pin]
    if {$s ne "" && $s < $setup_floor} { set ok 0; break }
  }
  if {$ok && ![floors_kept]} { set ok 0 }
  if {$ok} {
    dict set changed $name [list $master $smaller]
  } else {
    replace_cell $name $master
  }
  if {$tried % 500 == 0} { report "tried $tried, sized down [dict size $changed]" }
}
report "cells sized down [dict size $changed] in $tried trials"
set by_master {}
dict for {name pair} $changed { dict incr by_master [join $pair { -> }] }
dict for {pair count} $by_master { report "  $pair: $count" }
summary "sized down"

# NETS ROUTED AGAIN AND FILL
# Each smaller cell keeps its origin; the nets at its pins are routed again.
set touched {}
dict for {name pair} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
set open [open_nets]
report "open nets routed again [dict size $open]"
set touched [dict merge $touched $open]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
report "nets routed again [dict size $touched]"
global_route -end_incremental
eco_route_and_fill
summary "routed and filled, on the start extraction"
close $report
write_db $::env(ECO_OUT_ODB)
