# ECO on the routed layout. The limits and the timing are repaired on the
# extracted parasitics of both corners, only the new and changed cells are
# placed again, and only the nets that they touch are routed again.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_DIR)/slow.spef
read_spef -corner fast $::env(ECO_DIR)/fast.spef

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]
set eco_report [open $::env(ECO_DIR)/eco.rpt w]
set limits_report [open $::env(ECO_DIR)/eco_limits.rpt w]

# SPARE CELLS
# Held since the clock tree, and held again here, so that the repairs pass
# over them whatever database comes in.
source [file join [file dirname [info script]] spare_cells.tcl]
puts $eco_report "spare cells kept from the repairs: [hold_spare_cells]"

proc eco_summary {when} {
  set out $::eco_report
  puts $out "== $when"
  foreach corner {slow fast} {
    puts $out [format "%-5s setup %8.3f ns  hold %8.3f ns" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts $out "slew violations [sta::max_slew_violation_count]"
  puts $out "capacitance violations [sta::max_capacitance_violation_count]"
  puts $out "fanout violations [sta::max_fanout_violation_count]"
  foreach corner {slow fast} {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      if {[get_property $path slack] >= 0} break
      puts $out [format "%-5s hold %8.3f ns at %s from %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
  puts $out "limits: $::env(ECO_DIR)/eco_limits.rpt"
  puts $::limits_report "== $when"
  flush $::limits_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(ECO_DIR)/eco_limits.rpt
  flush $out
}

# STATE BEFORE THE REPAIR
eco_summary "routed layout, extracted"
eco_record_state

# REPAIR
remove_fillers
global_route -start_incremental
# The limits are repaired last, because buffers of the timing repair can
# drive more than their limit.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
# Sizing for the limits can speed up a padded path again (a BIST input into
# S3 lost 0.1 ns of hold that way), so hold is repaired once more.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

eco_place_and_route_globally $eco_report SIGNAL

eco_summary "repaired, extracted where the nets are unchanged"

eco_route_and_fill
close $eco_report
close $limits_report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
