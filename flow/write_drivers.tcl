# A net into macros that face different channels, such as a bit of the
# shared write data or a BIST input, gets one buffer in each channel beside
# the pins that it drives. Left to the repair, such a net was buffered as
# one tree, and a branch from channel A over S1 and S2 reached S2's pins in
# channel B with an edge near the macro's slew limit. The buffers go in
# after global placement, which takes out every buffer that it finds.
source $::env(FLOW_SCRIPTS)/sram_column.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNELS
# Each channel is the region that macro_place.tcl made for the cells wired
# to the macros that face it.
set macro_channel {}
set channel_middle {}
foreach region [$block getRegions] {
  if {![regexp {^channel_([A-Z])$} [$region getName] -> name]} continue
  set box [lindex [$region getBoundaries] 0]
  dict set channel_middle $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[dict size $channel_middle] != 3} { error "expected channel regions A, B and C, found [dict keys $channel_middle]" }
foreach macro [sram_column] {
  set box [$macro getBBox]
  set pins_y [expr {[$macro getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set nearest ""
  dict for {name middle} $channel_middle {
    if {$nearest eq "" || abs($middle - $pins_y) < abs([dict get $channel_middle $nearest] - $pins_y)} { set nearest $name }
  }
  dict set macro_channel [$macro getName] $nearest
}

# NETS THAT SPAN CHANNELS
set nets {}
foreach macro [sram_column] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
}

set drivers 0
set driven_nets 0
foreach net $nets {
  set loads {}
  set constant 0
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$cell getMaster] getName]]} { set constant 1 }
    if {[dict exists $macro_channel [$cell getName]]} {
      dict lappend loads [dict get $macro_channel [$cell getName]] $iterm
    }
  }
  if {$constant || [dict size $loads] < 2} continue
  incr driven_nets
  dict for {name iterms} $loads {
    set x 0
    foreach iterm $iterms { incr x [lindex [$iterm getAvgXY] 1] }
    set x [expr {double($x) / [llength $iterms] / $dbu}]
    set y [expr {double([dict get $channel_middle $name]) / $dbu}]
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
      -buffer_name write_driver -net_name write_data]
    [$block findGroup channel_$name] addInst [$block findInst [get_full_name $buffer]]
    incr drivers
  }
}
puts "write drivers: $drivers buffers on $driven_nets nets into macros of several channels"
