# Release 1.1 on release 1.0's routed layout: the patched netlist comes in,
# only the new cells are placed, and only the nets whose pins changed are
# routed again. Timing repair follows in sessions of its own.
source $::env(ECO_SCRIPTS)/common.tcl
eco_open $::env(ECO_START_ODB) $::env(SDC_FUNC_FILE)

set block [ord::get_db_block]
set patch_report [open $::env(ECO_LAYOUT_DIR)/patch.rpt w]

# RELEASE 1.0 STATE
# The cells of release 1.0 are listed for the repair sessions, which keep
# them as they are.
set cells_before [cell_states]
set pins_before [net_pins]
set names [open $::env(ECO_LAYOUT_DIR)/release_cells.txt w]
dict for {name state} $cells_before {
  if {![string match sg13g2_fill* [lindex $state 0]]} { puts $names $name }
}
close $names

# NETLIST UPDATE
remove_fillers
global_route -start_incremental
# PORT CELLS
# The update replaces the buffer of an output whose logic changed. The new
# buffer takes the old one's name, kind and place, so that the net at the
# pin, and with it the abstract's antenna figures, comes out as before.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  dict set port_cells [$bterm getName] [$inst getName]
}
# The wires of the nets at the pins are kept as steps while the update
# runs, and built again where a net again joins its pin to the same cell.
set port_wires {}
dict for {port name} $port_cells {
  set wire [[[$block findBTerm $port] getNet] getWire]
  if {$wire ne "NULL"} { dict set port_wires $port [wire_steps $wire] }
}
source $::env(ECO_NETLIST_TCL)
set restored 0
dict for {port name} $port_cells {
  if {[$block findInst $name] ne "NULL"} continue
  set iterms [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $iterms] != 1} { error "port $port reaches [llength $iterms] cells after the update" }
  set cell [[lindex $iterms 0] getInst]
  if {[dict exists $cells_before [$cell getName]]} { error "port $port reaches [$cell getName] of release 1.0 in place of $name" }
  lassign [dict get $cells_before $name] master location orient
  $cell swapMaster [[ord::get_db] findMaster $master]
  $cell rename $name
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  incr restored
}
set rewired 0
dict for {port steps} $port_wires {
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if {[$net getWire] eq "NULL" && [llength $iterms] == 1 && [[lindex $iterms 0] getInst] eq [$block findInst [dict get $port_cells $port]]} {
    build_wire $net $steps
    incr rewired
  }
}

# DEAD CELLS
# Any cell whose outputs reach nothing is removed, until none is left.
set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs && !$loads} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}

puts $patch_report "port cells given back their names and places: $restored, nets at the pins with their wires: $rewired of [dict size $port_wires]"
puts $patch_report "dead cells swept after the update: $swept"

# NEW, CHANGED AND REMOVED CELLS
# The update can give a cell that it no longer needs another kind and
# place under its old name: such a cell is placed like a new one.
set new_cells {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend new_cells $inst
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend new_cells $inst
    lappend changed $name
  }
}
set removed {}
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill* [lindex $state 0]]} { lappend removed $name }
}
puts $patch_report "cells added [expr {[llength $new_cells] - [llength $changed]}], changed [llength $changed], removed [llength $removed]"
set names [open $::env(ECO_LAYOUT_DIR)/patch_cells.txt w]
foreach name $changed { puts $names "changed\t$name" }
foreach name $removed { puts $names "removed\t$name" }
close $names

# PLACES OF THE NEW CELLS
# The update puts each new cell beside one of its neighbours. The new
# cells are drawn to the middle of what they connect to instead, a flop to
# its loads alone: a flop on a long path then waits beside the logic that
# reads it, and the wire is paid on its input, where the slack is.
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_places {inst loads_only} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$loads_only && ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lappend places [cell_centre [$other getInst]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

set movable {}
foreach inst $new_cells {
  if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set movable $inst 1
  } elseif {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    dict set movable $inst 0
  }
}
for {set round 0} {$round < 20} {incr round} {
  set targets {}
  dict for {inst loads_only} $movable {
    set places [pin_places $inst $loads_only]
    if {![llength $places]} continue
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    lappend targets $inst [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  }
  foreach {inst x y} $targets {
    $inst setLocation $x $y
  }
}

# CLOCK LEAVES OF THE NEW FLOPS
# The update hangs each new flop on a leaf of its gate's subtree, past the
# leaf's fanout limit. The new flops move to leaf buffers of their own,
# eight at most on each, beside the old leaves on the net that feeds them.
set fanout_limit 8

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set new_sinks {}
set leaf_master {}
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set leaf [$clock_pin getNet]
  set driver [net_driver_iterm $leaf]
  if {$driver eq ""} { error "clock net [$leaf getName] of new flops has no driving cell" }
  set trunk [[[$driver getInst] findITerm A] getNet]
  if {$trunk eq "NULL"} { error "leaf buffer [[$driver getInst] getName] has no input net" }
  dict lappend new_sinks [$trunk getName] $inst
  dict set leaf_master [$trunk getName] [[$driver getInst] getMaster]
}

set leaf_count 0
dict for {trunk_name sinks} $new_sinks {
  set trunk [$block findNet $trunk_name]
  set sinks [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $sinks]
  set groups [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    set buffer [odb::dbInst_create $block [dict get $leaf_master $trunk_name] clkbuf_eco_$leaf_count]
    set net [odb::dbNet_create $block clknet_eco_$leaf_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach flop $group {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $net
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    incr leaf_count
  }
  set fanout [expr {[llength [$trunk getITerms]] - 1}]
  puts $patch_report "clock: [llength $sinks] new flops on $groups leaf buffers from $trunk_name, now of fanout $fanout"
  if {$fanout > $fanout_limit} { error "clock net $trunk_name drives $fanout cells, over the limit of $fanout_limit" }
}
global_connect

# PLACEMENT AND ROUTING OF THE CHANGE
place_new_cells $cells_before
set touched [unwire_changed_nets $cells_before $pins_before]
puts $patch_report "new cells placed [llength $new_cells], nets routed again [llength $touched]"
set names [open $::env(ECO_LAYOUT_DIR)/patch_nets.txt w]
puts $names [join $touched \n]
close $names
set release_cells {}
dict for {name state} $cells_before { dict set release_cells $name 1 }
write_touched_inputs $::env(ECO_LAYOUT_DIR)/touched_inputs.txt $release_cells $touched
global_route -end_incremental

# DETAILED ROUTE
# The nets at the pins that the ECO does not change are held, so that the
# abstract stays as it is.
set held [hold_nets [port_nets $touched]]
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
if {[info exists ::env(ROUTE_REPAIR_TCL)]} { source $::env(ROUTE_REPAIR_TCL) }
release_nets $held
close $patch_report
write_db $::env(ECO_LAYOUT_DIR)/patched.odb
