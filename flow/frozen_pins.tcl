# Places every signal pin as the released layout in FROZEN_PINS_DEF has
# it: the same layer, shape and place, in database units. Each pin is
# fixed, so the pin placer that follows leaves it where it is. Supply pins
# come from the power grid, which is built as before.
source $::env(FLOW_SCRIPTS)/def_pins.tcl

set frozen_pins [frozen_pins_read $::env(FROZEN_PINS_DEF)]
set frozen_block [ord::get_db_block]
set frozen_tech [[ord::get_db] getTech]
if {[$frozen_block getDbUnitsPerMicron] != 1000} { error "frozen pins: the database is not in nanometres" }
set frozen_count 0
foreach bterm [$frozen_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $frozen_pins $name]} { error "frozen pins: $name is not in $::env(FROZEN_PINS_DEF)" }
  lassign [dict get $frozen_pins $name] layer units x1 y1 x2 y2
  if {$units != 1000} { error "frozen pins: $::env(FROZEN_PINS_DEF) is not in nanometres" }
  set routing_layer [$frozen_tech findLayer $layer]
  if {$routing_layer eq "NULL"} { error "frozen pins: no layer $layer" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $routing_layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  incr frozen_count
}
if {$frozen_count != [dict size $frozen_pins]} {
  error "frozen pins: $frozen_count ports placed, [dict size $frozen_pins] pins in $::env(FROZEN_PINS_DEF)"
}
puts "frozen pins: $frozen_count pins placed from $::env(FROZEN_PINS_DEF)"
