# Slack at the taps of the LEGALIZE change and clock arrival at its flops and
# their partners, on a sign-off run's layout and extraction, one corner.
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
foreach lib $::env(LIBERTY) { read_liberty $lib }
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set out [open $::env(REPORT) w]
set side [expr {[string match fast* $corner] ? "min" : "max"}]

# SLACK AT THE TAPS
proc worst {pins} {
  set slack 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -to $pin -path_delay $::side] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return [expr {$slack == 1e9 ? "untimed" : [format %.3f $slack]}]
}
set taps {
  "knee gain register D"            {u_knee.gain_g*/D}
  "knee gain register scan enable"  {u_knee.gain_g*/SCE}
  "re-check gain register D"        {u_recheck.limit_g*/D}
  "re-check gain register scan enable" {u_recheck.limit_g*/SCE}
  "write phase, response, ready D"  {u_regs.write_phase*/D u_regs.ahb_hresp*/D u_regs.ahb_hreadyout*/D}
  "active bits D"                   {spare_m5x5_pixflop_1/D spare_m5x4_pixflop_1/D}
  "staged bits D"                   {spare_m2x8_fabflop_1/D spare_m2x8_fabflop_2/D}
  "word gate enable"                {spare_m2x8_fabgate_0/GATE}
}
puts $out "== $corner, $side slack (ns)"
foreach {label patterns} $taps {
  set pins [get_pins $patterns]
  if {![llength $pins]} { error "no pins for $label" }
  puts $out [format "%-38s %8s" $label [worst $pins]]
}
foreach port {ahb_hrdata[0] ahb_hrdata[1]} {
  puts $out [format "%-38s %8s" "output $port" [worst [get_ports $port]]]
}

# CLOCK ARRIVAL
puts $out "== clock arrival at the new flops and their partners (ns)"
foreach {flop partners} {
  spare_m2x8_fabflop_1 {u_regs.g_staged\[6\].g_register.value\[8\]$_DFF_P_ u_regs.g_staged\[10\].g_register.value\[0\]$_DFF_P_ u_regs.write_phase$_DFF_PN0_}
  spare_m5x5_pixflop_1 {u_knee.knee_start\[10\]$_DFF_PP1_ u_knee.gain_g\[0\]$_DFF_PP0_ u_knee.gain_g\[12\]$_DFF_PP0_}
  spare_m5x4_pixflop_1 {u_recheck.k_g_cr\[7\]$_DFF_PP1_ u_recheck.limit_g\[0\]$_DFF_PP0_ u_recheck.limit_g\[12\]$_DFF_PP0_}
} {
  set line [format "%-22s" $flop]
  foreach cell [concat $flop $partners] {
    set pin [get_pins -of_objects [get_cells $cell] -filter "lib_pin_name == CLK"]
    set arrival [get_property $pin arrival_max_rise]
    append line [format " %s %.3f" [lindex [split $cell .] end] $arrival]
  }
  puts $out $line
}
close $out
