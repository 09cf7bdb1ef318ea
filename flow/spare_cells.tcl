# Once the clock tree stands, every spare cell and net is kept from the
# repairs and the sizing, and so is the tree behind the spare gates, which
# never toggles. The flops and gates stay free until then, since the tree
# builder cannot connect a cell that is marked so.
proc hold_spare_cells {} {
  set block [ord::get_db_block]
  set held 0
  set todo {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr held
    if {[string match *gate_* [$inst getName]]} { lappend todo [[$inst findITerm GCLK] getNet] }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }

  # SPARE CLOCK TREES
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} continue
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      incr held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend todo [$output getNet] }
      }
    }
  }
  return $held
}
