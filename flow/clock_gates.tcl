# The flow sources this file inside a procedure, so the sizes that move_to
# reads are global.
set block [ord::get_db_block]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::core [$block getCoreArea]
set core $::core
set row_height $::row_height

proc clock_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { return {} }
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc port_driven {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

proc move_to {inst x y} {
  set x [expr {[$::core xMin] + $::site_width * round(double($x - [$::core xMin]) / $::site_width)}]
  set y [expr {[$::core yMin] + $::row_height * round(double($y - [$::core yMin]) / $::row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# COARSE GATES
# A coarse gate hangs on the clock port and feeds further gates. The coarse
# gates stand together under clk_pix, so that only the short root net runs
# while the pipeline idles, and the tree balances every unit from one point.
# Gates halfway between the root and their units' registers gave 0.23 ns more
# insertion delay for the same skew. The spare modules' gates, the spare
# clocks' gates at the clock pins among them, keep the places that
# flow/spares.tcl gave them.
set clock_pin [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set coarse {}
foreach inst [$block getInsts] {
  if {![clock_gate $inst] || ![port_driven [$inst findITerm CLK]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set sinks [gate_sinks $inst]
  if {![llength [lmap iterm $sinks { expr {[clock_gate [$iterm getInst]] ? 1 : [continue]} }]]} continue
  set sum_x 0
  foreach iterm $sinks { incr sum_x [lindex [$iterm getAvgXY] 1] }
  lappend coarse [list $inst [expr {$sum_x / [llength $sinks]}]]
}
if {[llength $coarse] < 2} { error "found [llength $coarse] coarse clock gates" }

# Two rows under the core's top edge, the western units' gates to the west.
set gate_width [[[lindex $coarse 0 0] getMaster] getWidth]
set per_row [expr {([llength $coarse] + 1) / 2}]
set left [expr {$root_x - $per_row * $gate_width / 2}]
set top [expr {[$core yMax] - 2 * $row_height}]
set index 0
foreach item [lsort -integer -index 1 $coarse] {
  lassign $item inst
  move_to $inst [expr {$left + ($index % $per_row) * $gate_width}] [expr {$top - ($index / $per_row) * $row_height}]
  incr index
}
puts "coarse clock gates near the clk_pix root: [llength $coarse]"

# CHANNELS
# The channel fences kept other logic out during global placement, and they
# go now. The cells that the tree and hold repair add join no group, so the
# fences kept them out of the channels, and the capture registers' leaf
# buffers stood at the channel mouths, up to 580 um from their registers.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# STAGE AND LEAF GATES
# Every other gate stands at the middle of the pins that it clocks.
set moved 0
foreach inst [$block getInsts] {
  if {![clock_gate $inst] || [lsearch -exact -index 0 $coarse $inst] >= 0} continue
  if {[string match spare_* [$inst getName]]} continue
  set sinks [gate_sinks $inst]
  if {![llength $sinks]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set width [[$inst getMaster] getWidth]
  move_to $inst [expr {$sum_x / [llength $sinks] - $width / 2}] [expr {$sum_y / [llength $sinks] - $row_height / 2}]
  incr moved
}
puts "stage and leaf clock gates at their registers: $moved"

detailed_placement
foreach item $coarse {
  [lindex $item 0] setPlacementStatus FIRM
}

# The spare clocks' gates stay at their clock pins. Left free, the clk_pix
# one went 700 um into the die in this stage, toward the modules' gates,
# on a leaf buffer of its own.
foreach inst [$block getInsts] {
  if {[string match spare_clock* [$inst getName]] && [clock_gate $inst]} { $inst setPlacementStatus FIRM }
}
