# The line store's SRAMs in slot order, slot k being S k from the south.
proc sram_column {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    if {![regexp {g_slot\\?\[([0-9]+)\\?\]} [$inst getName] -> slot]} {
      error "SRAM [$inst getName] has no slot index in its name"
    }
    lappend found [list $slot $inst]
  }
  set found [lsort -integer -index 0 $found]
  if {[lmap item $found {lindex $item 0}] ne {0 1 2 3 4}} {
    error "expected SRAM slots 0 to 4, found [lmap item $found {lindex $item 0}]"
  }
  return [lmap item $found {lindex $item 1}]
}
