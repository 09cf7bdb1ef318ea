# The placer, left alone, put the decimator south of the vertical
# interpolator and split the back matrix in two. After global placement each
# arithmetic unit's cells are mapped, keeping their arrangement, from the box
# that holds the middle 90% of them onto the unit's region in UNIT_REGIONS
# (fractions left bottom right top of the core east of the SRAM column), and
# the placer goes on from there. Regions would hold only the registers that
# keep the unit's name, and the router's placer keeps every other cell out of
# a region, so the regions guide the start instead of fencing the cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# UNIT OF EVERY CELL
# Registers keep their unit's name. Other cells take the unit that most of
# their neighbours on small nets have, pass by pass.
set units [lmap {unit left bottom right top} $::env(UNIT_REGIONS) {set unit}]
set unit_of {}
set neighbours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(u_[a-z_0-9]+)\.} $name -> prefix]} { dict set unit_of $name $prefix }
}
set named [dict size $unit_of]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 16} continue
  set names [lmap iterm $iterms {[$iterm getInst] getName}]
  foreach name $names { dict lappend neighbours $name {*}$names }
}
for {set pass 0} {$pass < 12} {incr pass} {
  set found {}
  dict for {name near} $neighbours {
    if {[dict exists $unit_of $name]} continue
    set votes {}
    foreach other $near {
      if {[dict exists $unit_of $other]} { dict incr votes [dict get $unit_of $other] }
    }
    if {![dict size $votes]} continue
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found $name $best
  }
  if {![dict size $found]} break
  set unit_of [dict merge $unit_of $found]
}
puts "unit regions: $named cells named by unit, [expr {[dict size $unit_of] - $named}] by their neighbours,\
  [expr {[dict size $neighbours] - [dict size $unit_of]}] on small nets left without a unit"

# MAPPING ONTO THE REGIONS
set east_left 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  set east_left [expr {max($east_left, [[$inst getBBox] xMax] + ($halo eq "NULL" ? 0 : [$halo xMax]))}]
}
set east_width [expr {[$core xMax] - $east_left}]
set core_height [expr {[$core yMax] - [$core yMin]}]

proc percentile {values share} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}

foreach {unit left bottom right top} $::env(UNIT_REGIONS) {
  set cells {}
  dict for {name owner} $unit_of {
    if {$owner ne $unit} continue
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
    lappend cells $inst
  }
  if {![llength $cells]} { error "unit region: no cells of $unit" }
  set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
  set ys [lmap inst $cells {lindex [$inst getLocation] 1}]
  set from [list [percentile $xs 0.05] [percentile $ys 0.05] [percentile $xs 0.95] [percentile $ys 0.95]]
  set to [list [expr {$east_left + $left * $east_width}] [expr {[$core yMin] + $bottom * $core_height}] \
    [expr {$east_left + $right * $east_width}] [expr {[$core yMin] + $top * $core_height}]]
  lassign $from fx1 fy1 fx2 fy2
  lassign $to tx1 ty1 tx2 ty2
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set u [expr {max(0.0, min(1.0, double($x - $fx1) / max(1, $fx2 - $fx1)))}]
    set v [expr {max(0.0, min(1.0, double($y - $fy1) / max(1, $fy2 - $fy1)))}]
    set master [$inst getMaster]
    set x [expr {min(round($tx1 + $u * ($tx2 - $tx1)), [$core xMax] - [$master getWidth])}]
    set y [expr {min(round($ty1 + $v * ($ty2 - $ty1)), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
  puts [format "unit region %-14s %6d cells from %.0f %.0f %.0f %.0f to %.0f %.0f %.0f %.0f um" $unit [llength $cells] \
    {*}[lmap value [concat $from $to] {expr {double($value) / $dbu}}]]
}

# PLACEMENT FROM THE GUIDED START
global_placement -skip_initial_place -timing_driven -routability_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
