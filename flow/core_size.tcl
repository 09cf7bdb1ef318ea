# Core width and height for CORE_UTILIZATION_TARGET at CORE_ASPECT, from the
# synthesized netlist. Flops count at the area of their scan twins, which
# replace them after the floorplan, and the cells grow by the share that
# placement repair added in the last measured run (PLACED_AREA_RATIO).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design mugwort_gl

set db [ord::get_db]
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
proc area {master} { expr {[$master getWidth] * [$master getHeight]} }

set cells 0.0
set macros 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area $master] / $um2}]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [$master getName] -> base]} {
    set master [$db findMaster sg13g2_s$base]
    incr flops
  }
  set cells [expr {$cells + [area $master] / $um2}]
}

set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set site_width 0.48
set row_height 3.78
set cells [expr {$cells * $::env(PLACED_AREA_RATIO)}]
set core_area [expr {($cells + $macros) / $utilization}]
set height [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set width [expr {$site_width * round($aspect * $height / $site_width)}]

set out [open $::env(OUT) w]
puts $out [format "# %.0f um2 of placed cells (estimate) with %d scan flops, %.0f um2 of macros" $cells $flops $macros]
puts $out [format "CORE_WIDTH = %.2f" $width]
puts $out [format "CORE_HEIGHT = %.2f" $height]
close $out
puts [format "core %.2f x %.2f um: %.0f um2 of cells and %.0f um2 of macros at %.1f%%" \
  $width $height $cells $macros [expr {100 * ($cells + $macros) / ($width * $height)}]]
