# FUNCTIONAL HOLD MARGIN
# The estimates that hold repair works on before routing track the kit's
# extraction closely on scan links and less so on functional data inputs,
# SRAM pins and ports (runs/power-2.0.rst, hold margin). The stage's own
# repair pads every endpoint to HOLD_SLACK_MARGIN, which the scan links
# need; this pass then pads every other endpoint to FUNCTIONAL_HOLD_MARGIN,
# with the scan data inputs taken out of the hold check for the pass only.
# So are the enables of the spare gates, which come from flops held in
# reset and are kept from the repairs.
proc functional_hold_repair {} {
  set scan_inputs [get_pins -hierarchical */SCD]
  if {[llength $scan_inputs] < 1000} {
    error "functional hold repair: only [llength $scan_inputs] scan data inputs found"
  }
  set left_out [concat $scan_inputs [get_pins -quiet spare_*/GATE]]
  set_false_path -hold -to $left_out
  repair_timing -hold -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN) -verbose
  unset_path_exceptions -hold -to $left_out
  puts "functional hold repair: [llength $scan_inputs] scan data inputs at $::env(HOLD_SLACK_MARGIN) ns,\
    other endpoints at $::env(FUNCTIONAL_HOLD_MARGIN) ns"
}
