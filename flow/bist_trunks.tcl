# BIST INPUT TRUNKS
# The BIST data, mask, address and write inputs reach the macro pins in the cycle
# they arrive, from pins on the north edge, 1.1 mm from channel A. The
# timing-driven placement splits each such net with small inverter pairs,
# and the repair then drove the wire to channel A from an x1 buffer with
# 1.5 ns of slew. Each input is rebuilt as a trunk instead: from the port
# buffer, one strong buffer in each channel, north to south, each driving
# the next over about 500 um and a local driver for the channel's pins.
# The trunk is kept from the repairs, which sized it down and padded it for
# hold at the slow corner (the macro's hold time there is 0.38 ns), so that
# the near channel's padding delayed the far ones. Padding and sizing stay
# free on the local drivers' nets.
source $::env(FLOW_SCRIPTS)/sram_column.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set local_master [[ord::get_db] findMaster sg13g2_buf_4]

# CHANNELS
set channel_middle {}
foreach region [$block getRegions] {
  if {![regexp {^channel_([A-Z])$} [$region getName] -> name]} continue
  set box [lindex [$region getBoundaries] 0]
  dict set channel_middle $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[dict size $channel_middle] != 3} { error "expected channel regions A, B and C, found [dict keys $channel_middle]" }
set ::bist_macro_channel {}
foreach macro [sram_column] {
  set box [$macro getBBox]
  set pins_y [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set nearest ""
  dict for {name middle} $channel_middle {
    if {$nearest eq "" || abs($middle - $pins_y) < abs([dict get $channel_middle $nearest] - $pins_y)} { set nearest $name }
  }
  dict set ::bist_macro_channel [$macro getName] $nearest
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "[$inst getName] has no input"
}

# The macro pins that a port buffer reaches through buffers and inverters
# only, with those cells, and the other loads of that tree, which must see
# the port's polarity. Nothing is returned for a tree that reaches a macro
# pin or another load through an odd number of inverters.
proc distribution_tree {net inverted} {
  upvar pins pins cells cells others others
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::bist_macro_channel [$inst getName]]} {
      if {$inverted} { return 0 }
      lappend pins $iterm
    } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      lappend cells $inst
      if {![distribution_tree [[output_iterm $inst] getNet] [expr {$inverted ^ ($kind eq "inv")}]]} { return 0 }
    } else {
      if {$inverted} { return 0 }
      lappend others $iterm
    }
  }
  return 1
}

set rebuilt 0
set removed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^bist_(data_in|mask|addr)\[|^bist_write$} [$bterm getName]]} continue
  set port_iterms [[$bterm getNet] getITerms]
  if {[llength $port_iterms] != 1} { error "[$bterm getName] drives no single port buffer" }
  set port_buffer [[lindex $port_iterms 0] getInst]
  set source [[output_iterm $port_buffer] getNet]
  set pins {}
  set cells {}
  set others {}
  if {![distribution_tree $source 0]} { error "[$bterm getName] reaches the macros or its logic inverted" }

  # Take the old tree apart.
  set by_channel {}
  foreach iterm $pins {
    dict lappend by_channel [dict get $::bist_macro_channel [[$iterm getInst] getName]] $iterm
    $iterm disconnect
  }
  foreach iterm $others { $iterm disconnect }
  foreach inst $cells {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    incr removed
  }
  # Logic that the input also feeds (bist_write's) gets a buffer of its own
  # beside the port buffer, so that its padding and sizing stay off the
  # trunk as well.
  if {[llength $others]} {
    set stem "[regsub -all {[^a-z]} [$bterm getName] {}][regsub -all {[^0-9]} [$bterm getName] {}]"
    set logic [odb::dbInst_create $block $local_master "bist_logic_$stem"]
    $logic setLocation {*}[$port_buffer getLocation]
    $logic setPlacementStatus PLACED
    [input_iterm $logic] connect $source
    set logic_net [odb::dbNet_create $block "bist_logic_net_$stem"]
    [output_iterm $logic] connect $logic_net
    foreach iterm $others { $iterm connect $logic_net }
  }

  # North to south, each channel's trunk buffer drives the next one and
  # the channel's local driver.
  set upstream $source
  set kept [list $source]
  foreach name [lsort -decreasing [dict keys $by_channel]] {
    set iterms [dict get $by_channel $name]
    set x 0
    foreach iterm $iterms { incr x [lindex [$iterm getAvgXY] 1] }
    set x [expr {$x / [llength $iterms]}]
    set y [dict get $channel_middle $name]
    set stem "[regsub -all {[^a-z]} [$bterm getName] {}][regsub -all {[^0-9]} [$bterm getName] {}]_$name"
    set trunk [odb::dbInst_create $block $trunk_master "bist_trunk_$stem"]
    set local [odb::dbInst_create $block $local_master "bist_local_$stem"]
    foreach inst [list $trunk $local] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$block findGroup channel_$name] addInst $inst
    }
    [input_iterm $trunk] connect $upstream
    set downstream [odb::dbNet_create $block "bist_trunk_net_$stem"]
    [output_iterm $trunk] connect $downstream
    lappend kept $trunk $downstream
    [input_iterm $local] connect $downstream
    set pins_net [odb::dbNet_create $block "bist_local_net_$stem"]
    [output_iterm $local] connect $pins_net
    foreach iterm $iterms { $iterm connect $pins_net }
    set upstream $downstream
  }
  foreach object $kept { $object setDoNotTouch 1 }
  incr rebuilt
}
global_connect
puts "BIST trunks: $rebuilt inputs rebuilt, $removed buffers and inverters of their old trees removed"
