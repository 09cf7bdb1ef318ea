# Setup at the slow corner in the functional mode, by clock and by unit. A
# unit is the top-level instance that holds the path's endpoint. Run alone,
# the script times a placed database. As a hook of a later stage, it times
# the design as that stage leaves it.
if {[info exists ::env(ODB)]} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_db $::env(ODB)
  read_sdc $::env(SDC_FUNC_FILE)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set source "after placement ($::env(ODB))"
} else {
  set source "in stage [file rootname [file tail $::env(REPORT)]]"
}

set units {u_flow u_line_store u_vinterp u_procamp u_hinterp u_ycc_to_rgb u_knee u_rgb_to_ycc u_decimate u_recheck u_output u_regs}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "no timed paths" }

proc value_or {values key default} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

# SLACK BY CLOCK AND BY UNIT
set worst {}
set total {}
set ends {}
set worst_path {}
foreach path $paths {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} { dict set worst $clock $slack }
  if {$slack < 0} {
    dict set total $clock [expr {[value_or $total $clock 0.0] + $slack}]
    dict incr ends $clock
  }
  if {![regexp {^([^./]+)[./]} $endpoint -> unit]} { set unit top }
  if {$unit ni $units} { set unit top }
  if {![dict exists $worst_path $unit] || $slack < [get_property [dict get $worst_path $unit] slack]} {
    dict set worst_path $unit $path
  }
}

set out [open $::env(REPORT) w]
puts $out "Setup at the slow corner, mode func, $source"
puts $out ""
puts $out [format "%-10s %10s %10s %10s" clock "WNS (ns)" "TNS (ns)" "failing"]
foreach clock {clk_pix clk_fab} {
  if {![dict exists $worst $clock]} { error "no path ends on $clock" }
  puts $out [format "%-10s %10.3f %10.3f %10d" $clock [dict get $worst $clock] [value_or $total $clock 0.0] [value_or $ends $clock 0]]
}

puts $out ""
puts $out [format "%-14s %10s  %s" unit "slack (ns)" "worst endpoint"]
foreach unit [concat $units top] {
  if {![dict exists $worst_path $unit]} {
    puts $out [format "%-14s %10s  %s" $unit - "no timed endpoint"]
    continue
  }
  set path [dict get $worst_path $unit]
  puts $out [format "%-14s %10.3f  %s" $unit [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# WORST PATH OF EACH UNIT
foreach unit [concat $units top] {
  if {![dict exists $worst_path $unit]} continue
  set path [dict get $worst_path $unit]
  puts $out ""
  puts $out "== $unit: [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  puts $out [format "   slack %.3f ns, arrival %.3f ns, required %.3f ns" \
    [get_property $path slack] [get_property $path arrival] [get_property $path required]]
  foreach point [get_property $path points] {
    puts $out [format "   %9.3f  %s" [get_property $point arrival] [get_full_name [get_property $point pin]]]
  }
}
close $out
