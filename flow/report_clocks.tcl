# SAVED DATABASE
# Run alone, the script times a saved database with its tree, in the mode
# of SDC at the corners of CORNERS. As a hook it reports the design as the
# stage leaves it.
if {[info exists ::env(ODB)]} {
  source $::env(FLOW_SCRIPTS)/read_routed.tcl
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set heading "mode $::env(MODE), corner $::env(CORNERS), [file tail $::env(ODB)] with [file tail $::env(SPEF)]"
} else {
  set heading "stage [file rootname [file tail $::env(CLOCK_REPORT)]]"
}

# LATE ARRIVAL AND SLEW BY CLOCK
set out [open $::env(CLOCK_REPORT) w]
puts $out "Late clock arrival at the register clock pins, $heading"
puts $out [format "%-8s %-9s %6s %9s %9s %9s %9s %9s" clock sinks pins "min (ns)" "mean (ns)" "max (ns)" "skew (ns)" "slew (ps)"]
foreach clock {clk_pix clk_fab} {
  set pins [get_pins -quiet [all_registers -clock_pins -clock $clock]]
  if {![llength $pins]} { error "no clock pins on $clock" }
  set groups [dict create registers {} macros {} spares {}]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[string match RM_* [get_property $cell ref_name]] ? "macros" : "registers"}]
    if {[string match spare_* [get_full_name $cell]]} { set kind spares }
    dict lappend groups $kind $pin
    dict lappend groups all $pin
  }
  foreach kind {registers macros spares all} {
    set group [dict get $groups $kind]
    if {![llength $group]} continue
    set low 1e9
    set high -1e9
    set sum 0.0
    set slew 0.0
    foreach pin $group {
      set late [get_property $pin arrival_max_rise]
      set low [expr {min($low, $late)}]
      set high [expr {max($high, $late)}]
      set sum [expr {$sum + $late}]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $out [format "%-8s %-9s %6d %9.3f %9.3f %9.3f %9.3f %9.1f" $clock $kind [llength $group] $low \
      [expr {$sum / [llength $group]}] $high [expr {$high - $low}] [expr {1000 * $slew}]]
  }
}

# SRAM AGAINST CAPTURE REGISTERS
# The macro's clock must come no later than that of the registers that
# capture its read data. Pins are found by object, since the flat names hold
# brackets that a pattern would read as a character class.
proc cell_pins {cell pattern} {
  lmap pin [get_pins -of_objects $cell] {
    expr {[string match $pattern [get_property $pin lib_pin_name]] ? $pin : [continue]}
  }
}

puts $out ""
puts $out [format "%-46s %9s %9s %9s" macro "A_CLK" "capture" "earliest"]
foreach macro [get_cells -hierarchical *u_macro] {
  set capture_pins {}
  foreach dout [cell_pins $macro A_DOUT*] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $dout] -filter "direction == input"] {
      lappend capture_pins {*}[cell_pins [get_cells -of_objects $load] CLK]
    }
  }
  if {![llength $capture_pins]} { error "no capture registers found for [get_full_name $macro]" }
  set earliest 1e9
  set sum 0.0
  foreach pin $capture_pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  puts $out [format "%-46s %9.3f %9.3f %9.3f" [get_full_name $macro] \
    [get_property [cell_pins $macro A_CLK] arrival_max_rise] [expr {$sum / [llength $capture_pins]}] $earliest]
}
close $out
