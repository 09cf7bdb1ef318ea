# Each port's buffer stands at its pin, in the channel where the pin meets
# the core. Placed freely, they were drawn toward their loads: a luma
# input's wire ran 840 um east over the SRAM column before its buffer, and
# the video inputs loaded their drivers with up to 0.3 pF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc region_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $region }
    }
  }
  return NULL
}

# PORTS WITHOUT A BUFFER
# The port buffering passes over scan_en and scan_mode, which the
# constraints hold by case analysis, and two chroma inputs reached this
# stage with an inverter 600 to 940 um away in place of their buffer. Each
# such port gets a buffer of its own. The clock ports feed the tree's root
# buffers.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_pix clk_fab}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location $location -buffer_name ${name}_port -net_name ${name}_port_net
  puts "port buffers: [$bterm getName] buffered at its pin"
}

# The repairs may neither resize nor replace a port buffer, and after the
# detailed placement flow/pre_cts.tcl fixes each in place. Left free, the
# legalizer at the tree pushed output buffers 100 to 240 um from their pins.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue

  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
  set y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  set region [region_at $block $x $y]
  if {$region ne "NULL"} {
    foreach group [$block getGroups] {
      if {[$group getRegion] eq $region} { $group addInst $buffer }
    }
  }
  incr moved
}
puts "port buffers: $moved placed at their pins"
