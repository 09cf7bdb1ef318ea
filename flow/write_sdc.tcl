source $::env(FLOW_SCRIPTS)/read_routed.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PORT BUDGETS
# Every call of the arrival helper is replaced by the clock and reference
# pin that it gives on the routed layout with every corner loaded, so that
# the written file needs nothing outside itself.
set source [open $::env(SDC)]
set text [read $source]
close $source

set calls [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text]
if {![llength $calls]} { error "no port budget in $::env(SDC)" }
foreach {call clock} $calls {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} { error "$clock has no reference pin: is the tree built?" }
  set pin [get_full_name [lindex $words [lsearch -exact $words -reference_pin]+1]]
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  puts "$clock: $pin"
}

set helper {source /opt/signoff/sdc.tcl}
if {[string first $helper $text] < 0} { error "$::env(SDC) does not source the arrival helper" }
set text [string map [list "$helper\n" ""] $text]

# The tree is built, so the clocks are propagated without the flow's switch.
set switch {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}}
if {![regsub $switch $text {\1} text]} { error "no propagated clock switch in $::env(SDC)" }
if {[regexp {clock_tree_built|at_mean_arrival|/opt/signoff} $text found]} { error "$found left in the hand-off SDC" }

set out [open $::env(HANDOFF_SDC) w]
puts $out "# Written by flow/write_sdc.tcl from [file tail $::env(SDC)] and the routed layout."
puts -nonewline $out $text
close $out
