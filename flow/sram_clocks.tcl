# SRAM CLOCKS
# The SRAM's clock-to-output at the slow corner (6.42 to 6.73 ns) is about
# the whole pixel period, and BIST reads come in consecutive cycles, so the
# read cannot take two cycles. Each slot's capture registers are clocked
# later than its macro instead, by delay cells ahead of the capture gate's
# clock pin. The macro's own clock runs a little late as well, since the
# BIST inputs reach its pins in the cycle they arrive; macros on port paths
# may lie at most 0.5 ns from the mean clock arrival.
proc clock_pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc input_pin {instance} {
  set name [expr {[catch {get_name $instance} found] ? [$instance getName] : $found}]
  return [get_pins -of_objects [get_cells $name] -filter "direction == input"]
}

# Puts a buffer next to a clock gate's clock pin, then delay cells ahead of
# it, until the pin that the gate clocks arrives at least $wanted after
# $reference. The buffer gives the gate a sharp edge.
proc delay_gate_clock {gate_pin clocked_pin reference wanted prefix} {
  set location [[[odb::get_block] findInst [get_name [get_cells -of_objects [get_pins $gate_pin]]]] getLocation]
  set x [expr {[lindex $location 0] / 1000.0}]
  set y [expr {[lindex $location 1] / 1000.0}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $gate_pin] -location [list $x $y] \
    -buffer_name ${prefix}_clock -net_name ${prefix}_clock_net]
  set buffer_input [input_pin $buffer]
  estimate_parasitics -placement
  set added 0
  while {[set late [expr {$wanted - ([clock_pin_arrival $clocked_pin] - $reference)}]] > 0} {
    set cell [expr {$late > 0.3 ? "sg13g2_dlygate4sd3_1" : ($late > 0.12 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
    set delay [insert_buffer -buffer_cell $cell -load_pins $buffer_input -location [list $x $y] \
      -buffer_name ${prefix}_delay -net_name ${prefix}_delay_net]
    set buffer_input [input_pin $delay]
    estimate_parasitics -placement
    incr added
    if {$added > 12} { error "$clocked_pin: 12 delay cells and still under $wanted ns late" }
  }
  return $added
}

proc delay_sram_clocks {macro_late capture_late} {
  set mean [mean_clock_arrival clk_pix slow]
  set report {}
  for {set slot 0} {$slot < 5} {incr slot} {
    set base "u_line_store.g_slot\[$slot\].u_sram"
    set macro_clock "$base.u_macro/A_CLK"
    set capture_clock [get_full_name [lindex [get_pins -of_objects [get_cells $base.read_data*] -filter "name == CLK"] 0]]
    set before [clock_pin_arrival $macro_clock]
    set macro_cells [delay_gate_clock $base.u_gate_macro.u_cell/CLK $macro_clock $mean $macro_late slot${slot}_macro]
    set macro [clock_pin_arrival $macro_clock]
    set capture_cells [delay_gate_clock $base.u_gate_capture.u_cell/CLK $capture_clock $macro $capture_late slot${slot}_capture]
    lappend report [format "S%d: macro clock %.3f -> %.3f ns (mean %.3f, %d delay cells), capture clock %.3f ns (%d delay cells)" \
      $slot $before $macro $mean $macro_cells [clock_pin_arrival $capture_clock] $capture_cells]
  }
  puts [join $report \n]
  return $report
}
