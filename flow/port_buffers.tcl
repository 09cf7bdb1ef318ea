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

  set region [region_at $block $x $y]
  if {$region ne "NULL"} {
    foreach group [$block getGroups] {
      if {[$group getRegion] eq $region} { $group addInst $buffer }
    }
  }
  incr moved
}
puts "port buffers: $moved placed at their pins"
