# Places every signal pin on the edge that the released layout in
# PIN_ORDER_DEF gives it, in the same order along that edge, with the same
# layer and shape. Positions map from the released outline onto this one:
# video inputs from their channel mouth to the same channel's mouth, north
# pins east of the column proportionally along what lies east of it, and
# the rest unchanged. Pins closer than two tracks are pushed apart in order.
source $::env(FLOW_SCRIPTS)/def_pins.tcl
source $::env(FLOW_SCRIPTS)/sram_column.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} { error "pin order: the database is not in nanometres" }
set released [frozen_pins_read $::env(PIN_ORDER_DEF)]
lassign [def_die_size $::env(PIN_ORDER_DEF)] old_width old_height
set die [$block getDieArea]
set new_width [$die xMax]
set new_height [$die yMax]

# RELEASED COLUMN
# The released outline had the same core margins and column: S0 on the
# core's floor, channels A and B between the pairs, gaps of MACRO_GAP.
set srams [sram_column]
set master [[lindex $srams 0] getMaster]
set macro_height [$master getHeight]
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set core [$block getCoreArea]
set margin_y [$core yMin]
set old_channel [expr {($old_height - 2 * $margin_y - 5 * $macro_height - 2 * $gap) / 3}]
set old_channel [expr {$old_channel - $old_channel % 10}]
set old_a [list [expr {$margin_y + $macro_height + $halo}] [expr {$margin_y + $macro_height + $old_channel - $halo}]]
set old_b_low [expr {$margin_y + 3 * $macro_height + $old_channel + $gap}]
set old_b [list [expr {$old_b_low + $halo}] [expr {$old_b_low + $old_channel - $halo}]]
set new_a [list [expr {[[[lindex $srams 0] getBBox] yMax] + $halo}] [expr {[[[lindex $srams 1] getBBox] yMin] - $halo}]]
set new_b [list [expr {[[[lindex $srams 2] getBBox] yMax] + $halo}] [expr {[[[lindex $srams 3] getBBox] yMin] - $halo}]]
set column_right [[[lindex $srams 0] getBBox] xMax]

proc pin_order_map {value from to} {
  lassign $from from_low from_high
  lassign $to to_low to_high
  expr {$to_low + double($value - $from_low) * ($to_high - $to_low) / ($from_high - $from_low)}
}

# EDGES
# Pin centres are on the routing grid: 0.48 um across on the north edge,
# 0.42 um up on the west and east edges.
set pitch_x 480
set pitch_y 420
set edges {W {} E {} N {} S {}}
dict for {name pin} $released {
  lassign $pin layer units x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  if {$x1 <= 0} {
    set edge W
    if {$cy >= [lindex $old_a 0] && $cy <= [lindex $old_a 1]} {
      set along [pin_order_map $cy $old_a $new_a]
    } elseif {$cy >= [lindex $old_b 0] && $cy <= [lindex $old_b 1]} {
      set along [pin_order_map $cy $old_b $new_b]
    } else {
      error "pin order: west pin $name lies outside the mouths of channels A and B"
    }
  } elseif {$x2 >= $old_width} {
    set edge E
    set along $cy
  } elseif {$y2 >= $old_height} {
    set edge N
    if {$cx <= $column_right} {
      set along $cx
    } else {
      set along [pin_order_map $cx [list $column_right $old_width] [list $column_right [expr {$new_width - 2 * $pitch_x}]]]
    }
  } elseif {$y1 <= 0} {
    set edge S
    set along $cx
  } else {
    error "pin order: $name is on no edge of the released outline"
  }
  dict lappend edges $edge [list $along $name $cx $cy]
}

set placed 0
dict for {edge pins} $edges {
  if {![llength $pins]} continue
  set pitch [expr {$edge in {N S} ? $pitch_x : $pitch_y}]
  set limit [expr {$edge in {N S} ? $new_width : $new_height}]
  set previous -1
  set order {}
  foreach item [lsort -real -index 0 $pins] {
    lassign $item along name
    set position [expr {$pitch * round($along / $pitch)}]
    if {$previous >= 0 && $position < $previous + 2 * $pitch} { set position [expr {$previous + 2 * $pitch}] }
    if {$position + 2 * $pitch > $limit} { error "pin order: the $edge edge has no room for $name" }
    set previous $position
    lappend order $name
    lassign [dict get $released $name] layer units x1 y1 x2 y2
    set half_x [expr {($x2 - $x1) / 2}]
    set half_y [expr {($y2 - $y1) / 2}]
    switch $edge {
      W { set box [list 0 [expr {$position - $half_y}] [expr {$x2 - $x1}] [expr {$position + $half_y}]] }
      E { set box [list [expr {$new_width - ($x2 - $x1)}] [expr {$position - $half_y}] $new_width [expr {$position + $half_y}]] }
      N { set box [list [expr {$position - $half_x}] [expr {$new_height - ($y2 - $y1)}] [expr {$position + $half_x}] $new_height] }
      S { set box [list [expr {$position - $half_x}] 0 [expr {$position + $half_x}] [expr {$y2 - $y1}]] }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin order: no port $name in the design" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
    incr placed
  }
  puts "pin order: [llength $order] pins on the $edge edge, [lindex $order 0] to [lindex $order end]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $released [$bterm getName]]} { error "pin order: [$bterm getName] is not in $::env(PIN_ORDER_DEF)" }
}
puts "pin order: $placed pins placed in the order of $::env(PIN_ORDER_DEF)"
