# A layout that replaces a released one takes that release's pins as they
# are (FROZEN_PINS_DEF); the regions below placed them first. A new outline
# keeps a release's edges and order (PIN_ORDER_DEF).
if {[info exists ::env(FROZEN_PINS_DEF)] && $::env(FROZEN_PINS_DEF) ne ""} {
  source $::env(FLOW_SCRIPTS)/frozen_pins.tcl
  return
}
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  source $::env(FLOW_SCRIPTS)/pin_order.tcl
  return
}

source $::env(FLOW_SCRIPTS)/sram_column.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Channel mouths on the west edge, from the placed column, less the halos.
set srams [sram_column]
set halo $::env(MACRO_PIN_HALO)
set channel_a [list [expr {[microns [[[lindex $srams 0] getBBox] yMax]] + $halo}] [expr {[microns [[[lindex $srams 1] getBBox] yMin]] - $halo}]]
set channel_b [list [expr {[microns [[[lindex $srams 2] getBBox] yMax]] + $halo}] [expr {[microns [[[lindex $srams 3] getBBox] yMin]] - $halo}]]
set column_right [microns [[[lindex $srams 0] getBBox] xMax]]

proc ports {pattern} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }
}

# WEST: VIDEO INPUT
# The luma enters at channel B and crosses the column there. The chroma
# enters at channel A, next to the macros that store it.
set_io_pin_constraint -pin_names [ports vin_y_*] -region left:[join $channel_b -]
set_io_pin_constraint -pin_names [ports vin_c_*] -region left:[join $channel_a -]

# EAST: VIDEO OUTPUT
set_io_pin_constraint -pin_names [ports vout_*] -region right:*

# NORTH: BIST, CLOCKS, RESETS, AHB AND SCAN
# The BIST bus lands over the north end of the column, next to channel C.
# The clocks and resets enter mid-edge, near the middle of their loads.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports bist_*] -region top:0-$column_right
set_io_pin_constraint -pin_names {clk_pix clk_fab rst_pix_n rst_fab_n} \
  -region top:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names [concat [ports ahb_*] [ports scan_*]] -region top:$column_right-$die_width

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match vin_* $name] || [string match vout_* $name] || [string match bist_* $name] ||
      [string match ahb_* $name] || [string match scan_* $name] ||
      $name in {clk_pix clk_fab rst_pix_n rst_fab_n}} continue
  set name
}]
if {[llength $unplaced]} { error "ports without a pin region: $unplaced" }
