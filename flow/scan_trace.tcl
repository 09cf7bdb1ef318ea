# Connectivity queries for the scan stitching and the floorplan check.

proc scan_flop {inst} {
  regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]
}

proc plain_flop {inst} {
  regexp {^sg13g2_s?dfrbpq?_[0-9]+$} [[$inst getMaster] getName]
}

# The driving pin of a net: an output ITerm, an input BTerm, or empty.
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# The input that a buffer, inverter or clock gate passes on, or empty.
proc pass_through_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} { return [$inst findITerm A] }
  if {[regexp {^sg13g2_s?lgcp_[0-9]+$} $master]} { return [$inst findITerm CLK] }
  return ""
}

# The port that clocks a flop, through buffers and clock gates.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} { return "" }
    if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
    set iterm [pass_through_input [$driver getInst]]
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# A flop whose D comes straight from a flop of another clock, or from a tie
# cell as in a reset synchronizer, is taken as a synchronizer's first stage.
proc sync_first_stage {inst clock_of} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} { return 0 }
    set source [$driver getInst]
    if {[regexp {^sg13g2_tie} [[$source getMaster] getName]]} { return 1 }
    if {[plain_flop $source]} {
      set name [$source getName]
      return [expr {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]}]
    }
    set iterm [pass_through_input $source]
    if {$iterm eq ""} { return 0 }
  }
  return 0
}
