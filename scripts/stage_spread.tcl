source [file dirname [info script]]/layout_common.tcl

set source [read_layout slow]
set parasitics [time_layout]
set fraction [need_env SPREAD_LIMIT]
set period [get_property [get_clocks clk_pix] period]
set limit [expr {$fraction * $period}]

# STAGES
set stages {}
set file [open [need_file [need_env STAGES]]]
if {[gets $file] ne "unit\tstage\tendpoints"} { error "unexpected header in $::env(STAGES)" }
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3 || [lindex $fields 2] eq ""} { error "unreadable line in $::env(STAGES): $line" }
  lappend stages $fields
}
close $file
if {![llength $stages]} { error "no stages in $::env(STAGES)" }

# WORST PATHS
set results {}
foreach entry $stages {
  lassign $entry unit stage patterns
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} { error "$unit, $stage: $pattern matches no register" }
    lappend cells {*}$found
  }
  set pins [get_pins -of_objects $cells -filter "direction == input && name == D"]
  if {[llength $pins] != [llength $cells]} { error "$unit, $stage: [llength $cells] cells but [llength $pins] data pins" }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] != 1} { error "$unit, $stage: no timed path" }
  dict lappend results $unit [list $stage [llength $pins] [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# TABLE
# The spread is taken on slack, which leaves out the clock latency of each
# stage's gate once the tree is built.
set report [open [need_env REPORT] w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Worst setup path of each arithmetic stage, mode func, slow corner, $source, $parasitics"
say [format "Spread limit %.0f%% of the %.3f ns period of clk_pix, %.3f ns" [expr {100.0 * $fraction}] $period $limit]
set failures 0
dict for {unit rows} $results {
  say ""
  say [format "%-14s %-34s %5s %10s %12s  %s" $unit stage flops "slack ns" "arrival ns" "worst path"]
  set slacks {}
  foreach row $rows {
    lassign $row stage count slack arrival start end
    lappend slacks $slack
    say [format "%-14s %-34s %5d %10.3f %12.3f  %s -> %s" "" $stage $count $slack $arrival $start $end]
  }
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  set pass [expr {$spread <= $limit}]
  if {!$pass} { incr failures }
  set note [expr {[llength $rows] == 1 ? "one stage" : "[llength $rows] stages"}]
  say [format "%-14s %-34s %5s %10.3f %12s  %s" "" "spread, $note" "" $spread "<= [format %.3f $limit]" [expr {$pass ? "PASS" : "FAIL"}]]
}
close $report
if {$failures} {
  puts "stage spread: $failures units over the limit"
  exit 1
}
puts "stage spread: every unit within the limit"
