source $::env(FLOW_SCRIPTS)/sram_column.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_top [$core yMax]

# COLUMN GEOMETRY
# South to north: S0 (MX), channel A, S1 (R0), gap, S2 (MX), channel B,
# S3 (R0), gap, S4 (MX), channel C. The three channels share what the
# macros and the two back-to-back gaps leave of the core height.
set srams [sram_column]
set master [[lindex $srams 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set channel [expr {($core_top - $core_bottom - 5 * $macro_height - 2 * $gap) / 3}]
if {$channel < $::env(MIN_CHANNEL) * $dbu} {
  error "channel height [expr {double($channel) / $dbu}] um is under $::env(MIN_CHANNEL) um"
}
set channel [expr {$channel - $channel % 10}]

set bottoms [list $core_bottom]
lappend bottoms [expr {[lindex $bottoms 0] + $macro_height + $channel}]
lappend bottoms [expr {[lindex $bottoms 1] + $macro_height + $gap}]
lappend bottoms [expr {[lindex $bottoms 2] + $macro_height + $channel}]
lappend bottoms [expr {[lindex $bottoms 3] + $macro_height + $gap}]
set orients {MX R0 MX R0 MX}
puts [format "column: channels A and B %.2f um, channel C %.2f um, back-to-back gaps %.2f um" \
  [expr {double($channel) / $dbu}] [expr {double($core_top - [lindex $bottoms 4] - $macro_height) / $dbu}] \
  [expr {double($gap) / $dbu}]]

# PLACEMENT AND HALOS
# Pins face the channels, so the pin side gets the wider halo. Halos are
# kept in the macro's own frame, where the pins are at the bottom. The west
# side is flush with the core edge. The database keeps a halo as a box, which
# orders its sides, so the back side takes the pin side's width: it faces
# only the core edge or the neighbouring macro.
set pin_halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set side_halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst $srams bottom $bottoms orient $orients {
  place_macro -macro_name [$inst getName] -exact \
    -location [list [expr {double($core_left) / $dbu}] [expr {double($bottom) / $dbu}]] -orientation $orient
  $inst setPlacementStatus FIRM
  $inst setHalo 0 $pin_halo $side_halo $pin_halo
}

# CAPTURE REGISTERS
# The read data leaves a macro about 6.5 ns after the clock at the slow
# corner, so its capture registers stand in the rows next to their pins and
# stay there. Placed freely, they gather at the channel's east mouth, near
# their loads, and the read wires grow to hundreds of um.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set captured 0
foreach inst $srams orient $orients bottom $bottoms {
  if {$orient eq "MX"} {
    set first [expr {$core_bottom + $row_height * int(ceil(double($bottom + $macro_height + $pin_halo - $core_bottom) / $row_height))}]
    set step $row_height
  } else {
    set first [expr {$core_bottom + $row_height * (($bottom - $pin_halo - $core_bottom) / $row_height - 1)}]
    set step [expr {-$row_height}]
  }
  set targets {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop ne $inst && [[$load getMTerm] getName] eq "D"} { lappend targets [list $flop $pin_x] }
    }
  }
  set next_free {}
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target flop pin_x
    set width [[$flop getMaster] getWidth]
    set want [expr {$core_left + $site_width * round(double($pin_x - $width / 2 - $core_left) / $site_width)}]
    set best {}
    for {set k 0} {$k < 4} {incr k} {
      set y [expr {$first + $k * $step}]
      set x [expr {max($want, [expr {[dict exists $next_free $y] ? [dict get $next_free $y] : $core_left}])}]
      if {$x + $width > $core_left + $macro_width} continue
      if {![llength $best] || abs($x - $want) < abs([lindex $best 0] - $want)} { set best [list $x $y] }
    }
    if {![llength $best]} { error "no room beside [$inst getName] for [$flop getName]" }
    lassign $best x y
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus LOCKED
    dict set next_free $y [expr {$x + $width}]
    incr captured
  }
}
puts "capture registers locked beside their pins: $captured"

# CHANNELS
# Each channel is an exclusive region for the cells wired to the pins of the
# macros that face it, and for the buffers that repair adds to them, so no
# other logic crowds the channel. Blockages do not serve here: a soft one
# leaves the region no free rows, and a partial one stops the legalizer.
set column_right [expr {$core_left + $macro_width + $side_halo}]
set channels [list \
  A [list [expr {[lindex $bottoms 0] + $macro_height + $pin_halo}] [expr {[lindex $bottoms 1] - $pin_halo}] {0 1}] \
  B [list [expr {[lindex $bottoms 2] + $macro_height + $pin_halo}] [expr {[lindex $bottoms 3] - $pin_halo}] {2 3}] \
  C [list [expr {[lindex $bottoms 4] + $macro_height + $pin_halo}] $core_top {4}]]

set channel_of {}
foreach {name span} $channels {
  foreach slot [lindex $span 2] {
    set macro [lindex $srams $slot]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} continue
        dict lappend channel_of [$cell getName] $name
      }
    }
  }
}

foreach {name span} $channels {
  lassign $span low high
  set region [odb::dbRegion_create $block channel_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $core_left $low $column_right $high
  set group [odb::dbGroup_create $region channel_$name]
  set members 0
  dict for {cell_name names} $channel_of {
    if {[lsort -unique $names] ne $name} continue
    $group addInst [$block findInst $cell_name]
    incr members
  }
  puts "channel $name: $members cells wired to its macros"
}

