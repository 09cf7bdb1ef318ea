source [file dirname [info script]]/layout_common.tcl

set odb [need_file [need_env ODB]]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { error "$odb has no core area" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set row [format "%-12s %8d %14.1f %12.1f %14.1f %8.2f%%" [file rootname [file tail $odb]] $cells $cell_area $macro_area $core_area $utilization]
if {[info exists ::env(TARGET)] && $::env(TARGET) ne ""} {
  lassign $::env(TARGET) target tolerance
  set pass [expr {abs($utilization - $target) <= $tolerance}]
  puts "$row   $target +- $tolerance   [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} { exit 1 }
} else {
  puts $row
}
