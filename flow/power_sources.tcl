set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FEED POINTS
# The chip's TopMetal2 straps run east to west every 90 um, VDD and VSS in
# turn. Each supply net is fed where its own TopMetal2 straps cross its
# TopMetal1 straps, every 180 um up each strap. The lines are the [power]
# sources of signoff/mugwort_gl_compact.toml.
set out [open $::env(OUT) w]
set chip_pitch 180.0
set first_crossing [dict create VDD 45.0 VSS 135.0]

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      for {set y [dict get $first_crossing $net_name]} {$y < $high} {set y [expr {$y + $chip_pitch}]} {
        if {$y > $low} { lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y] }
      }
    }
  }
  if {![llength $points]} { error "no TopMetal1 straps on $net_name" }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $out
