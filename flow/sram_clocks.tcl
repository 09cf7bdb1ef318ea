# SRAM CLOCKS
# The SRAM's clock-to-output at the slow corner (6.42 to 6.73 ns, 5% late
# derate on top) fills the pixel period, and BIST reads come in consecutive
# cycles, so the read cannot take two cycles. Each slot's capture registers
# are clocked later than its macro instead, by delay cells behind the
# capture gate, where they toggle only for a read. The macro's own clock is
# brought up to the mean clock arrival if the tree left it earlier.
proc clock_pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc input_pin {instance} {
  set name [expr {[catch {get_name $instance} found] ? [$instance getName] : $found}]
  return [get_pins -of_objects [get_cells $name] -filter "direction == input"]
}

# Puts a buffer on a clock gate's output, then delay cells between the gate
# and that buffer, until the pin that the gate clocks arrives at least
# $wanted after $reference.
proc delay_gated_clock {gate clocked_pin reference wanted prefix} {
  set location [[[odb::get_block] findInst $gate] getLocation]
  set x [expr {[lindex $location 0] / 1000.0}]
  set y [expr {[lindex $location 1] / 1000.0}]
  set net [get_nets -of_objects [get_pins $gate/GCLK]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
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
    set macro_cells [delay_gated_clock $base.u_gate_macro.u_cell $macro_clock $mean $macro_late slot${slot}_macro]
    set macro [clock_pin_arrival $macro_clock]
    set capture_cells [delay_gated_clock $base.u_gate_capture.u_cell $capture_clock $macro $capture_late slot${slot}_capture]
    set capture [clock_pin_arrival $capture_clock]
    lappend report [format "S%d: macro clock %.3f -> %.3f ns (%+.3f from the mean %.3f, %d delay cells), capture clock %.3f ns (%+.3f from the macro, %+.3f from the mean, %d delay cells)" \
      $slot $before $macro [expr {$macro - $mean}] $mean $macro_cells $capture [expr {$capture - $macro}] [expr {$capture - $mean}] $capture_cells]
  }
  puts [join $report \n]
  return $report
}
