# Cells of the synthesized netlist, with and without buffers and tie cells.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design mugwort_gl

set all 0
set buffers 0
set ties 0
set flops 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  incr all
  if {[regexp {^sg13g2_buf_} $master]} { incr buffers }
  if {[regexp {^sg13g2_tie} $master]} { incr ties }
  if {[regexp {^sg13g2_s?dfrbpq?_} $master]} { incr flops }
  if {[[$inst getMaster] isBlock]} { incr macros }
}

set out [open $::env(OUT) w]
puts $out "cells without buffers and ties: [expr {$all - $buffers - $ties}]"
puts $out "all cells: $all"
puts $out "buffers: $buffers"
puts $out "tie cells: $ties"
puts $out "flops: $flops"
puts $out "macros: $macros"
close $out
