# DESIGN
# With VIEW set, the block's Liberty view stands alone in a top of its own,
# whose ports are those of the routed netlist. Otherwise the routed layout
# itself is timed.
if {[info exists ::env(VIEW)]} {
  read_liberty $::env(VIEW)
  set file [open $::env(NETLIST)]
  set ports [regexp -all -inline -line {^\s*(input|output|inout)\s+((?:\[\d+:\d+\]\s+)?)([^\s;]+);} [read $file]]
  close $file
  if {![llength $ports]} { error "no ports in $::env(NETLIST)" }
  set names [lmap {- - - name} $ports { set name }]
  set wrapper $::env(PORT_TIMING).v
  set file [open $wrapper w]
  puts $file "module view_top ([join $names {, }]);"
  foreach {- direction range name} $ports {
    puts $file "  $direction $range$name;"
  }
  puts $file "  mugwort_gl block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_top
} else {
  source $::env(FLOW_SCRIPTS)/read_routed.tcl
}

# CONSTRAINTS
# The functional constraints with every port budget at zero against the
# clock edge at the port, no port drivers and no clock uncertainty, so that
# each slack gives the port's own setup, hold or clock-to-output time.
set file [open $::env(SDC)]
set text [read $file]
close $file
set text [string map [list "source /opt/signoff/sdc.tcl\n" ""] $text]
regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]} text
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^(set_(?:input|output)_delay .*-(?:max|min)) [0-9.]+} $text {\1 0.0} text
# The crossings name cells inside the block, which a view does not have.
if {[info exists ::env(VIEW)] && ![regsub {\n# CROSSINGS .*} $text "\n" text]} {
  error "no crossings section in $::env(SDC)"
}
set zeroed $::env(PORT_TIMING).sdc
set file [open $zeroed w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc $zeroed
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# PORTS
# A path found is freed by the next search, so its slack and clock are read
# at once.
proc worst_path {side direction port} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths -path_delay $side $end $port -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return {} }
  set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
  list [get_property $path slack] [get_name $clock] [get_property $clock period]
}

set out [open $::env(PORT_TIMING) w]
puts $out "port\tdirection\tclock\tsetup_or_late\thold_or_early"
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set late [worst_path max $direction $port]
  set early [worst_path min $direction $port]
  if {![llength $late] || ![llength $early]} continue
  lassign $late setup clock period
  set hold [lindex $early 0]
  set figure [expr {$direction eq "input" ? -$hold : $hold}]
  puts $out [format "%s\t%s\t%s\t%.6f\t%.6f" $name $direction $clock [expr {$period - $setup}] $figure]
  incr timed
}
close $out
if {!$timed} { error "no port is timed" }
puts "$timed ports timed"
