# Every flop becomes its mux-D scan twin under the same instance name, with
# SCE on scan_en. The scan data pins stay open until the chains are stitched
# by location after the first global placement. This runs before the power
# grid, as the stock scan_replace stops on IHP once the grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [$plain getName] -> base]} continue
  set twin [$db findMaster sg13g2_s$base]
  if {$twin eq "NULL"} { error "no scan twin for [$plain getName]" }

  set name [$inst getName]
  set wiring {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend wiring [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $wiring {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst

  incr area_before [expr {[$plain getWidth] * [$plain getHeight]}]
  incr area_after [expr {[$twin getWidth] * [$twin getHeight]}]
  incr swapped
}

# Exceptions named the replaced flops, so the constraints are read again.
read_sdc $::env(SDC_FUNC_FILE)

set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "scan swap: %d flops, %.0f um2 of flops became %.0f um2" $swapped [expr {$area_before / $um2}] [expr {$area_after / $um2}]]
if {$swapped == 0} { error "scan swap found no flops" }

# ROUTER SETTINGS
# Settings that only the router knows are kept with the tool notes.
if {[info exists ::env(PNR_SETTINGS_TCL)] && $::env(PNR_SETTINGS_TCL) ne ""} {
  source $::env(PNR_SETTINGS_TCL)
}
