# PORT BUFFERS
# Legal and at their pins since the detailed placement, the port buffers
# stay there, so that the repairs after the tree cannot push them away.
set fixed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$buffer isDoNotTouch] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      $buffer setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "port buffers: $fixed fixed at their pins"

source $::env(FLOW_SCRIPTS)/clock_gates.tcl
