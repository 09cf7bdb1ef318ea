# SPARE MODULES
# The spare cells for metal-only changes go in after global placement, on
# legal sites round the centre of each tile, and the detailed placement
# makes room for them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_size [expr {round($::env(SPARE_TILE) * $dbu)}]
set cell_master $::env(SPARE_CELLS)
set base_mix $::env(SPARE_MIX)
set pool_mix $::env(SPARE_POOL_MIX)
lassign $::env(SPARE_POOL_NEED) need_flops need_fabric need_cells

dict for {type count} [dict merge $base_mix $pool_mix] {
  set kind [string map {pix "" fab ""} $type]
  if {![dict exists $cell_master $kind]} { error "spare type $type has no cell in SPARE_CELLS" }
}
dict for {type count} $base_mix {
  if {![dict exists $pool_mix $type] || [dict get $pool_mix $type] < $count} {
    error "the pool mix carries less $type than the plain mix"
  }
}
foreach kind {gate tie} {
  if {![dict exists $cell_master $kind]} { error "SPARE_CELLS names no $kind cell" }
}

# BLOCKED AREA
# Each macro with its halo, the halo turned into the die's frame.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign {0 0 0 0} left bottom right top
  if {$halo ne "NULL"} { lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top }
  switch [$inst getOrient] {
    R0 {}
    MX { lassign [list $top $bottom] bottom top }
    MY { lassign [list $right $left] left right }
    R180 { lassign [list $right $left $top $bottom] left right bottom top }
    default { error "macro [$inst getName] stands in orientation [$inst getOrient]" }
  }
  lappend blocked [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
if {![llength $blocked]} { error "no macros found" }

# ZONES
# The channels that flow/macro_place.tcl made, and the core on either side
# of the macro column with its channels.
set zones {}
set column_left [$core xMax]
set column_right [$core xMin]
foreach region [$block getRegions] {
  if {![regexp {^channel_([A-Z])$} [$region getName] -> name]} continue
  set box [lindex [$region getBoundaries] 0]
  dict set zones [string tolower $name] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  set column_left [expr {min($column_left, [$box xMin])}]
  set column_right [expr {max($column_right, [$box xMax])}]
}
if {[dict size $zones] != 3} { error "expected channel regions A, B and C, found [dict keys $zones]" }
foreach box $blocked {
  set column_left [expr {min($column_left, [lindex $box 0])}]
  set column_right [expr {max($column_right, [lindex $box 2])}]
}
if {$column_left - [$core xMin] >= $tile_size / 2} {
  dict set zones w [list [$core xMin] [$core yMin] $column_left [$core yMax] NULL]
}
if {[$core xMax] - $column_right >= $tile_size / 2} {
  dict set zones m [list $column_right [$core yMin] [$core xMax] [$core yMax] NULL]
}

proc tile_name {zone i j rows} {
  expr {$rows == 1 ? "$zone$i" : "$zone${i}x$j"}
}

proc tile_at {grids x y} {
  dict for {zone grid} $grids {
    lassign $grid x0 y0 x1 y1 columns rows
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    return [tile_name $zone [expr {($x - $x0) * $columns / ($x1 - $x0)}] [expr {($y - $y0) * $rows / ($y1 - $y0)}] $rows]
  }
  return ""
}

# TILES
# Each zone is cut into equal tiles no larger than SPARE_TILE on a side.
set tiles {}
set grids {}
dict for {zone spec} $zones {
  lassign $spec x0 y0 x1 y1 region
  set columns [expr {int(ceil(double($x1 - $x0) / $tile_size))}]
  set rows [expr {int(ceil(double($y1 - $y0) / $tile_size))}]
  dict set grids $zone [list $x0 $y0 $x1 $y1 $columns $rows]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set box [list [expr {$x0 + ($x1 - $x0) * $i / $columns}] [expr {$y0 + ($y1 - $y0) * $j / $rows}] \
        [expr {$x0 + ($x1 - $x0) * ($i + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($j + 1) / $rows}]]
      dict set tiles [tile_name $zone $i $j $rows] [list $box $region]
    }
  }
}

# REACH
# Every standard cell as globally placed must lie within SPARE_TILE of its
# tile's centre, which leaves the rest of SPARE_REACH to the moves of the
# legalizer.
set unit_flops {}
set far 0
set worst 0
set over_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Global placement leaves some cells over a macro or its halo, and the
  # legalizer moves them to the nearest free rows, whose reach the spare
  # list checks on the final layout.
  set tile [tile_at $grids $x $y]
  if {$tile eq ""} {
    set over 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set over 1 }
    }
    if {$over} {
      incr over_macros
      continue
    }
    set distance [tcl::mathfunc::min {*}[lmap {name spec} $tiles {
      lassign [lindex $spec 0] x0 y0 x1 y1
      expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}
    }]]
  } else {
    lassign [lindex [dict get $tiles $tile] 0] x0 y0 x1 y1
    set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
  }
  set worst [expr {max($worst, $distance)}]
  if {$distance > $tile_size} { incr far }
  if {$tile ne "" && [regexp {^sg13g2_s?dfrbpq?_} [$master getName]] && [regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
    dict incr unit_flops $unit,$tile
  }
}
puts [format "spares: %d tiles, the farthest standard cell %.1f um from a tile's centre, %d cells over macros" \
  [dict size $tiles] [expr {double($worst) / $dbu}] $over_macros]
if {$far} { error "$far standard cells lie beyond $::env(SPARE_TILE) um of every tile's centre" }

# POOL
# The densest tile of each pool unit in turn, by the unit's registers,
# until the pool carries the change that it is sized for.
proc mix_figures {mix} {
  set flops 0
  set fabric 0
  set cells 0
  dict for {type count} $mix {
    incr cells $count
    if {[string match *flop $type]} { incr flops $count }
    if {$type eq "fabflop"} { incr fabric $count }
  }
  foreach clock {pix fab} {
    if {[dict exists $mix ${clock}flop] && [dict get $mix ${clock}flop] > 0} { incr cells }
  }
  return [list $flops $fabric $cells]
}

set ranked {}
foreach unit $::env(SPARE_POOL_UNITS) {
  set counts {}
  dict for {key count} $unit_flops {
    lassign [split $key ,] owner tile
    if {$owner eq $unit} { lappend counts [list $tile $count] }
  }
  if {![llength $counts]} { error "pool unit $unit has no registers in any tile" }
  dict set ranked $unit [lsort -integer -decreasing -index 1 $counts]
}
set pool {}
set carried {0 0 0}
lassign [mix_figures $pool_mix] module_flops module_fabric module_cells
set units [llength $::env(SPARE_POOL_UNITS)]
set longest [tcl::mathfunc::max {*}[lmap unit $::env(SPARE_POOL_UNITS) {llength [dict get $ranked $unit]}]]
set rank 0
while {[lindex $carried 0] < $need_flops || [lindex $carried 1] < $need_fabric || [lindex $carried 2] < $need_cells} {
  if {$rank >= $units * $longest} {
    error "the pool units' tiles cannot carry $need_flops flops, $need_fabric on clk_fab and $need_cells cells"
  }
  set unit [lindex $::env(SPARE_POOL_UNITS) [expr {$rank % $units}]]
  set choice [lindex [dict get $ranked $unit] [expr {$rank / $units}]]
  incr rank
  if {![llength $choice]} continue
  lassign $choice tile count
  if {[dict exists $pool $tile]} continue
  dict set pool $tile [list $unit $count]
  set carried [list [expr {[lindex $carried 0] + $module_flops}] [expr {[lindex $carried 1] + $module_fabric}] \
    [expr {[lindex $carried 2] + $module_cells}]]
}

# ROWS
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# The row segment at height y that holds [x, x + width), or empty.
proc row_segment {row_at y x width} {
  if {![dict exists $row_at $y]} { return "" }
  foreach segment [dict get $row_at $y] {
    lassign $segment low high
    if {$x >= $low && $x + $width <= $high} { return $segment }
  }
  return ""
}

# CELLS
proc spare_cell {type name} {
  set master [[ord::get_db] findMaster [dict get $::env(SPARE_CELLS) $type]]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  return $inst
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "cannot create net $name" }
  return $net
}

# A gate on the clock net given, with its flops behind it. The gate's
# enable comes from its first flop, whose reset and data are tied low. A
# tie on the enable would be a constant that the router's timer carries
# through the gate, which leaves the flops unclocked. The timers read a
# flop's output as unknown, so the clock reaches every flop.
proc gated_flops {prefix clock count clock_net} {
  set gate [spare_cell gate ${prefix}_${clock}gate_0]
  set gated [spare_net ${prefix}_${clock}clock]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GCLK] connect $gated
  set cells [list $gate]
  for {set k 0} {$k < $count} {incr k} {
    set flop [spare_cell flop ${prefix}_${clock}flop_$k]
    [$flop findITerm CLK] connect $gated
    lappend cells $flop
  }
  set enable [spare_net ${prefix}_${clock}enable]
  [[lindex $cells 1] findITerm Q] connect $enable
  [$gate findITerm GATE] connect $enable
  return $cells
}

# Every free input is tied low, at most SPARE_TIE_FANOUT to a tie cell. A
# flop then stays in reset and a gate stays shut.
proc tie_inputs {prefix cells} {
  set loose {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend loose $iterm }
    }
  }
  set fanout $::env(SPARE_TIE_FANOUT)
  set ties {}
  for {set k 0} {$k * $fanout < [llength $loose]} {incr k} {
    set tie [spare_cell tie ${prefix}_tie_$k]
    set low [spare_net ${prefix}_low_$k]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $low }
    }
    foreach iterm [lrange $loose [expr {$k * $fanout}] [expr {($k + 1) * $fanout - 1}]] {
      $iterm connect $low
    }
    lappend ties $tie
  }
  return $ties
}

# Rows of about equal width, alternately above and below the row at the
# centre, on the sites of each row. Overlaps with the placed logic are left
# to the detailed placement. Cells in a channel join its group, or the
# placer would push them out.
proc place_module {cells centre_x centre_y region} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width 0
  set widest 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
  set lines [expr {max(1, int(ceil(sqrt(double($width) / (3 * $row_height)))))}]
  set line_width [expr {$width / $lines + $widest}]
  set centre_y [expr {[$core yMin] + $row_height * (($centre_y - [$core yMin]) / $row_height)}]
  set left [expr {[$core xMin] + $site_width * (($centre_x - $line_width / 2 - [$core xMin]) / $site_width)}]
  set line -1
  set filled 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$line < 0 || $filled + $cell_width > $line_width} {
      incr line
      set y [expr {$centre_y + ($line + 1) / 2 * (($line % 2) ? 1 : -1) * $row_height}]
      set filled 0
    }
    set x [expr {$left + $filled}]
    set segment [row_segment $::row_at $y $x $cell_width]
    if {$segment eq ""} { error "no row at $x $y for [$inst getName]" }
    $inst setOrient [lindex $segment 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} { [$block findGroup [$region getName]] addInst $inst }
    incr filled $cell_width
  }
}

proc mix_text {cells} {
  set counts {}
  foreach inst $cells {
    if {![regexp {^spare_[a-z0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> type]} { error "bad spare name [$inst getName]" }
    dict incr counts $type
  }
  join [lmap type [lsort [dict keys $counts]] {expr {"$type:[dict get $counts $type]"}}] " "
}

set ::row_at $row_at
set request [open $::env(RESULTS_DIR)/spares.tsv w]
puts $request "tile\tzone\tx_um\ty_um\tpool\tmix"
set spare_cells {}

# SPARE CLOCKS
# The modules' gates hang on a spare clock of each clock, the output of one
# more gate at the clock pin, which stays shut like the others. The tree
# builder gives the spare clock a tree of its own, and nothing of it
# toggles but this gate's clock pin: gates on the free-running clock in
# every module drew about 1 mW (doc/spec.rst, Spare cells). A change that
# needs a clock in a module opens this gate, or moves its module's gate to
# a leaf of the running tree.
set clocks {}
foreach clock {pix fab} {
  foreach mix [list $base_mix $pool_mix] {
    if {[dict exists $mix ${clock}flop] && [dict get $mix ${clock}flop] > 0} { dict set clocks $clock 1 }
  }
}
set spare_clock {}
foreach clock [dict keys $clocks] {
  set port [$block findBTerm clk_$clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock net clk_$clock" }
  set cells [gated_flops spare_clock$clock $clock 1 [$port getNet]]
  lappend cells {*}[tie_inputs spare_clock$clock $cells]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin] + 5 * $row_height, min([$core yMax] - 5 * $row_height, ([$pin yMin] + [$pin yMax]) / 2))}]
  place_module $cells $x $y NULL
  dict set spare_clock $clock [$block findNet spare_clock${clock}_${clock}clock]
  lappend spare_cells {*}$cells
  puts $request [format "clock%s\tclock\t%.2f\t%.2f\t-\t%s" $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [mix_text $cells]]
}

# MODULES
# Flops come first, behind the module's gate for their clock, then the
# logic and the ties.
foreach tile_name [lsort -dictionary [dict keys $tiles]] {
  lassign [dict get $tiles $tile_name] box region
  lassign $box x0 y0 x1 y1
  set mix [expr {[dict exists $pool $tile_name] ? $pool_mix : $base_mix}]
  set prefix spare_${tile_name}
  set cells {}
  foreach clock {pix fab} {
    if {![dict exists $mix ${clock}flop] || [dict get $mix ${clock}flop] == 0} continue
    lappend cells {*}[gated_flops $prefix $clock [dict get $mix ${clock}flop] [dict get $spare_clock $clock]]
  }
  dict for {type count} $mix {
    if {[string match *flop $type]} continue
    for {set k 0} {$k < $count} {incr k} { lappend cells [spare_cell $type ${prefix}_${type}_$k] }
  }
  lappend cells {*}[tie_inputs $prefix $cells]
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  place_module $cells $centre_x $centre_y $region
  lappend spare_cells {*}$cells
  set zone [expr {$region ne "NULL" ? [string toupper [string index $tile_name 0]] : [string index $tile_name 0]}]
  set pool_unit [expr {[dict exists $pool $tile_name] ? [lindex [dict get $pool $tile_name] 0] : "-"}]
  puts $request [format "%s\t%s\t%.2f\t%.2f\t%s\t%s" $tile_name $zone [expr {double($centre_x) / $dbu}] \
    [expr {double($centre_y) / $dbu}] $pool_unit [mix_text $cells]]
}
close $request

# The logic, buffers and ties are kept from the repairs from here on. The
# flops and gates wait for the clock tree (flow/spare_cells.tcl), since the
# tree builder cannot connect a cell that is marked so.
foreach inst $spare_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match *gate_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect

# REPORT
set inserted {}
set area {}
foreach inst $spare_cells {
  regexp {^spare_[a-z0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> type
  dict incr inserted $type
  dict set area $type [expr {([dict exists $area $type] ? [dict get $area $type] : 0) + \
    [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set um2 [expr {double($dbu) * $dbu}]
puts "spares: [dict size $tiles] modules, [dict size $pool] of them in the pool, and a spare clock for [join [dict keys $clocks] { and }]"
dict for {tile item} $pool {
  puts "spares: pool tile $tile for [lindex $item 0], [lindex $item 1] of its registers"
}
puts [format "spares: pool carries %d flops, %d on clk_fab, %d cells" {*}$carried]
set total_area 0
foreach type [lsort [dict keys $inserted]] {
  puts [format "spares: %-8s %5d cells %9.1f um2" $type [dict get $inserted $type] [expr {[dict get $area $type] / $um2}]]
  set total_area [expr {$total_area + [dict get $area $type]}]
}
puts [format "spares: all      %5d cells %9.1f um2" [llength $spare_cells] [expr {$total_area / $um2}]]
