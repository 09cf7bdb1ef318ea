# The placed layout must have every endpoint constrained, every constraint
# matching something, legal macros and cells, and every supply pin on its net.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(DEF)

set failures 0
proc result {name value pass} {
  puts [format "%-34s %-24s %s" $name $value [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} { incr ::failures }
}

# CONSTRAINTS
# Each mode's constraints are read on their own. A name that matches nothing
# only warns in the timer, so every query is counted here.
set block [ord::get_db_block]
foreach sdc $::env(SDC_FILES) {
  rename ::get_cells ::check_get_cells
  rename ::get_pins ::check_get_pins
  rename ::get_ports ::check_get_ports
  set ::unmatched {}
  foreach kind {cells pins ports} {
    proc ::get_$kind {args} [string map [list KIND $kind] {
      set found [::check_get_KIND {*}$args]
      if {![llength $found]} { lappend ::unmatched "get_KIND $args" }
      return $found
    }]
  }
  read_sdc $sdc
  foreach kind {cells pins ports} {
    rename ::get_$kind {}
    rename ::check_get_$kind ::get_$kind
  }
  result "[file tail $sdc]: queries matching nothing" [llength $::unmatched] [expr {![llength $::unmatched]}]
  foreach query $::unmatched { puts "  $query" }

  set clean [check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock]
  result "[file tail $sdc]: check_setup" [expr {$clean ? "clean" : "warnings above"}] $clean

  # A register whose clock pin the timer takes for a constant has no clock
  # and is not reported by check_setup, so the spare flops are asked one by
  # one.
  set spare_flops [get_cells -quiet spare_*flop_*]
  set unclocked [lmap cell $spare_flops {
    expr {[llength [get_property [get_pins [get_full_name $cell]/CLK] clocks]] ? [continue] : [get_full_name $cell]}
  }]
  result "[file tail $sdc]: spare flops with a clock" "[expr {[llength $spare_flops] - [llength $unclocked]}] of [llength $spare_flops]" \
    [expr {![llength $unclocked]}]
  foreach name [lrange $unclocked 0 9] { puts "  $name" }

  # An endpoint is unconstrained when a path reaches it and none of its paths
  # is constrained. The constants of the mode leave some endpoints no path.
  # Only the functional mode is held to it: in shift mode the disabled SRAMs
  # take their timing checks out with them.
  if {$sdc ne [lindex $::env(SDC_FILES) 0]} continue
  set unconstrained {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {[llength [find_timing_paths -to $pin -path_delay max]]} continue
    if {[llength [find_timing_paths -to $pin -path_delay max -unconstrained]]} { lappend unconstrained [get_full_name $pin] }
  }
  result "[file tail $sdc]: unconstrained endpoints" [llength $unconstrained] [expr {![llength $unconstrained]}]
  foreach pin [lrange $unconstrained 0 19] { puts "  $pin" }
}

# PLACEMENT
set failed [catch {sta::with_output_to_variable text { check_placement -verbose }} message]
result "check_placement" [expr {$failed ? "errors" : "clean"}] [expr {!$failed}]
if {$failed} { puts "  $message" }

set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  result "macro [$inst getName]" "[$inst getOrient] [$inst getPlacementStatus]" [expr {$inside && $fixed && $on_grid}]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      result "overlap [$inst getName]" [$other getName] 0
    }
  }
}
result "macros" $macros [expr {$macros == 5}]

# SUPPLY
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} { puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
    }
  }
}
result "open supply pins" $open_pins [expr {$open_pins == 0}]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  result "check_power_grid $net" [expr {$failed ? "errors" : "clean"}] [expr {!$failed}]
  if {$failed} { puts "  $message" }
}

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
