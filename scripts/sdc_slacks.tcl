source $::env(FLOW_SCRIPTS)/read_routed.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SLACK AT EVERY ENDPOINT
# Each endpoint's worst path in each path group, at each corner, with the
# slack in ns to the femtosecond.
set out [open $::env(SLACKS) w]
puts $out "corner\tcheck\tgroup\tendpoint\tslack"
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach side {max min} {
    set ends [find_timing_paths {*}$scene -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $ends]} { error "no $side paths at $corner" }
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
      puts $out [format "%s\t%s\t%s\t%s\t%.6f" $corner [$end check_role] $group \
        [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
  }
}
close $out
