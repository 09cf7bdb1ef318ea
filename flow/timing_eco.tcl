# TIMING ECO ON A ROUTED DATABASE AT THE PDK'S CELL LIBERTY 0.1.4
# One round of release 4.2's timing ECO on a routed database and its own
# extraction (ECO_SPEF_SLOW, ECO_SPEF_FAST), with the PDK's revision 0.1.4
# of the cell Liberty in every timer command (ECO_LIBS_SLOW, ECO_LIBS_FAST)
# and one timing scene for each mode and corner. No function, constraint or
# register changes, and the clock tree is not rebuilt:
# 1. Useful skew: a capture register whose setup slack is under the margin
#    gets its clock later by a buffer inserted ahead of its clock pin, when
#    every path that it launches, in both modes, keeps the margin after
#    that delay, and hold into it keeps the hold margin. The registers of
#    one leaf share one buffer, which drives only them.
# 2. Sizing: the cells on each path still under the margin are taken one
#    size up (a delay cell one delay step shorter), one at a time, and a
#    change stays only if it gains on that path and costs no other path
#    its margin.
# 3. Hold: an end still under the hold margin gets a delay cell ahead of
#    its data pin, if its setup allows.
# 4. Slew: a pin over its slew limit at the slow corner gets its driver one
#    size up, or a buffer beside it.
# Legalization and route:
# - every cell that the round does not change, and every spare cell, is
#   locked while the changed cells are legalized;
# - fill is taken out only within ECO_FILL_WINDOW um of a changed cell and
#   put back after the route;
# - the round stops if a resized cell would move more than ECO_MOVE_LIMIT
#   um, if a new cell would land more than ECO_NEW_LIMIT um from where the
#   round put it, or if it resizes more than ECO_MAX_RESIZED cells or adds
#   more than ECO_MAX_ADDED;
# - only the nets at changed pins are routed again.
source [file join [file dirname [info script]] eco_session.tcl]

set dbu [$block getDbUnitsPerMicron]
set eco_report [open $::env(ECO_REPORT) w]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
puts $eco_report "setup margin $setup_margin ns, hold margin $hold_margin ns"
puts $eco_report "spare cells held: [hold_spare_cells]"

proc report {line} {
  puts $::eco_report $line
  flush $::eco_report
}

proc summary {when} {
  report "== $when"
  dict for {scene pair} [slacks] {
    lassign $pair setup hold
    report [format "%-10s setup %8.3f ns  hold %8.3f ns" $scene $setup $hold]
  }
  report "slew, capacitance and fanout violations [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
  foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
                  -slack_max $::setup_margin] {
    report [format "func_slow  setup %8.3f ns at %s from %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
                    -slack_max $::hold_margin] {
      report [format "%-10s hold  %8.3f ns at %s from %s" $scene [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}

# remove_buffers with no match takes out every buffer, so the one name is
# looked up first.
proc remove_one_buffer {name} {
  if {[llength [get_cells -quiet $name]] != 1} { error "no single cell $name to remove" }
  remove_buffers $name
}
proc least {args} {
  set values [lsearch -all -inline -not -exact $args ""]
  if {![llength $values]} { return 1e9 }
  return [tcl::mathfunc::min {*}$values]
}

# STATE BEFORE
summary "start, on the start layout's extraction"
eco_record_state
global_route -start_incremental
set start_slacks [slacks]
# No scene may end below the margin or below where it started.
set floors {}
dict for {scene pair} $start_slacks {
  lassign $pair setup hold
  dict set floors $scene [list [expr {min($setup, $setup_margin)}] [expr {min($hold, $hold_margin)}]]
}
# Setup at func_slow is judged path by path where it is repaired.
proc floors_kept {} {
  dict for {scene pair} [slacks] {
    lassign $pair setup hold
    lassign [dict get $::floors $scene] setup_floor hold_floor
    if {$hold < $hold_floor - 1e-4} { return 0 }
    if {$scene ne "func_slow" && $setup < $setup_floor - 1e-4} { return 0 }
  }
  return 1
}

# ROW OCCUPANCY
# Each row's cells and fill, by their extent, so that a new or larger cell
# goes only where fill stands. The sites that a change takes are marked.
set rows {}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x0 [[[lindex [$block getRows] 0] getBBox] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [string match sg13g2_fill_* [[$inst getMaster] getName]]]
}
proc only_fill {y x0 x1} {
  if {![dict exists $::rows $y]} { return 0 }
  foreach entry [dict get $::rows $y] {
    lassign $entry a b name fill
    if {$b > $x0 && $a < $x1 && !$fill} { return 0 }
  }
  return 1
}
# The free stretches of a row: fill, less the sites that changes took.
proc free_runs {y} {
  set fill {}
  set taken {}
  foreach entry [dict get $::rows $y] {
    lassign $entry a b name is_fill
    if {$is_fill} { lappend fill [list $a $b] } else { lappend taken [list $a $b] }
  }
  set runs {}
  foreach pair [lsort -integer -index 0 $fill] {
    lassign $pair a b
    if {[llength $runs] && [lindex $runs end 1] == $a} {
      lset runs end 1 $b
    } else {
      lappend runs [list $a $b]
    }
  }
  foreach cut $taken {
    lassign $cut ca cb
    set next {}
    foreach run $runs {
      lassign $run a b
      if {$cb <= $a || $ca >= $b} { lappend next $run; continue }
      if {$ca > $a} { lappend next [list $a $ca] }
      if {$cb < $b} { lappend next [list $cb $b] }
    }
    set runs $next
  }
  return $runs
}
# The origin nearest to x y (dbu, the cell's centre) where a cell of the
# given width stands on fill alone, within ECO_NEW_LIMIT um; the sites are
# marked taken. An error if there is none.
proc free_spot {name x y width} {
  set reach [expr {round($::env(ECO_NEW_LIMIT) * $::dbu)}]
  set best ""
  set best_distance 1e18
  dict for {row_y entries} $::rows {
    if {abs($row_y - $y) > $reach} continue
    foreach run [free_runs $row_y] {
      lassign $run a b
      if {$b - $a < $width} continue
      set origin [expr {min(max($x - $width / 2, $a), $b - $width)}]
      set origin [expr {$::row_x0 + (($origin - $::row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
      if {$origin + $width > $b} { set origin [expr {$origin - $::site_width}] }
      if {$origin < $a} continue
      set distance [expr {abs($origin + $width / 2 - $x) + abs($row_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $origin $row_y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no free place for $name within $::env(ECO_NEW_LIMIT) um" }
  lassign $best origin row_y
  dict lappend ::rows $row_y [list $origin [expr {$origin + $width}] $name 0]
  return $best
}
# Puts a new cell at a free place near x y (dbu) in its row's orientation.
proc place_new {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [free_spot [$inst getName] $x $y $width] origin row_y
  $inst setOrient [dict get $::row_orient $row_y]
  $inst setLocation $origin $row_y
  $inst setPlacementStatus PLACED
}

# 1. USEFUL SKEW
# (the scene of commands is func_slow, where clock slews are read)
# Registers under the setup margin, with what each needs and what it can
# give: the later its clock, the less its launched paths and its hold keep.
set registers {}
foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $setup_margin] {
  set pin [get_property $path endpoint]
  set cells [get_cells -quiet -of_objects $pin]
  if {![llength $cells]} continue
  set cell [lindex $cells 0]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
  if {![llength $clock_pin] || [string match spare_* [get_full_name $cell]]} continue
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} continue
  set need [expr {$setup_margin - [get_property $path slack]}]
  set out [least [path_slack func_slow max -from $cell] [path_slack shift_slow max -from $cell]]
  set hold_in {}
  foreach data [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $data name] eq "CLK"} continue
    lappend hold_in [path_slack func_fast min -to $data] [path_slack shift_fast min -to $data]
  }
  set give [expr {min($out - $setup_margin, [least {*}$hold_in] - $hold_margin)}]
  set leaf [get_full_name [get_nets -of_objects $clock_pin]]
  dict set registers $name [list $need $give $leaf [get_full_name $clock_pin]]
  report [format "skew candidate %s: in %.3f, out %.3f, hold in %.3f ns, leaf %s" $name [get_property $path slack] $out \
    [least {*}$hold_in] $leaf]
}

# The registers of a leaf that can give some delay share one buffer. Each
# cell in turn, from the fastest, is tried ahead of them; the one that
# leaves the worst of their slacks (setup in, setup out, hold in, each less
# its margin) best stays, if that is better than without a buffer.
set groups {}
dict for {name entry} $registers {
  lassign $entry need give leaf clock_pin
  if {$give > 0.01} { dict lappend groups $leaf $name }
}
proc member_score {members} {
  set score 1e9
  foreach name $members {
    set c [get_cells $name]
    # The clock slew at the register stays within the tree's aim.
    set clock_pin [get_pins -of_objects $c -filter "name == CLK"]
    if {[get_property $clock_pin slew_max] > $::env(ECO_SKEW_SLEW)} { return -1e9 }
    set in [path_slack func_slow max -to $c]
    set out [least [path_slack func_slow max -from $c] [path_slack shift_slow max -from $c]]
    set score [least $score [expr {$in - $::setup_margin}] [expr {$out - $::setup_margin}]]
    foreach data [get_pins -of_objects $c -filter "direction == input"] {
      if {[get_property $data name] eq "CLK"} continue
      set score [least $score [expr {[least [path_slack func_fast min -to $data] [path_slack shift_fast min -to $data]] - $::hold_margin}]]
    }
  }
  return $score
}
set skew_cells [split $::env(ECO_SKEW_CELLS)]
set skew_buffers {}
dict for {leaf members} $groups {
  set net [$block findNet $leaf]
  if {$net eq "NULL"} { error "no net $leaf" }
  set pins {}
  set xs 0
  set ys 0
  foreach name $members {
    lappend pins [lindex [dict get $registers $name] 3]
    set box [[$block findInst $name] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$xs / double([llength $members]) / $dbu}]
  set y [expr {$ys / double([llength $members]) / $dbu}]

  # The buffer takes the members' clock pins off the leaf, whose driver then
  # sees another load, so the registers left on the leaf count too. On a
  # trial of the frozen outline a buffer ahead of seven knee registers took
  # an eighth on their leaf from +0.05 to -0.007 ns.
  set leaf_registers $members
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ni $leaf_registers && [llength [get_pins -quiet -of_objects [get_cells $name] -filter "name == CLK"]]} {
      lappend leaf_registers $name
    }
  }
  set best ""
  set best_score [member_score $leaf_registers]
  set start_score $best_score
  foreach cell $skew_cells {
    $net setDoNotTouch 0
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
                -buffer_name skew_buf -net_name skew_net]
    set score [member_score $leaf_registers]
    report [format "  leaf %s, %d of %d registers: %s leaves the worst register %.3f ns (%.3f without)" \
      $leaf [llength $members] [llength $leaf_registers] $cell $score $start_score]
    remove_one_buffer [get_full_name $inst]
    if {$score > $best_score + 0.002} { set best $cell; set best_score $score }
    if {$score >= 0} break
  }
  if {$best eq ""} {
    report "  leaf $leaf left as it was"
    continue
  }
  set inst [insert_buffer -buffer_cell $best -load_pins [get_pins $pins] -location [list $x $y] \
              -buffer_name skew_buf -net_name skew_net]
  set name [get_full_name $inst]
  place_new [$block findInst $name] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  [$block findInst $name] setDoNotTouch 1
  lappend skew_buffers $name
  report [format "  inserted %s (%s) ahead of %s" $name $best [join $members { }]]
}
summary "after useful skew ([llength $skew_buffers] buffers)"

# 2. SIZING
# The next size of a cell: same function, next drive strength. A delay cell
# of hold repair is taken one delay step shorter instead, which the check
# of every scene's hold below allows only where hold keeps its margin. On
# a release 4.3 trial at 0.1.4 two such cells on bist_en's path into an
# SRAM held 1.28 ns of its delay, and the path missed setup by 0.133 ns.
proc next_size {master} {
  if {[regexp {^sg13g2_dlygate4sd([23])_1$} $master -> step]} {
    set shorter sg13g2_dlygate4sd[expr {$step - 1}]_1
    return [expr {[lsearch -exact $::dont_use $shorter] < 0 ? $shorter : ""}]
  }
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> stem drive]} { return "" }
  set larger {}
  foreach cell [get_lib_cells -quiet */${stem}_*] {
    set name [get_property $cell name]
    if {[regexp "^${stem}_(\[0-9\]+)\$" $name -> d] && $d > $drive && [lsearch -exact $::dont_use $name] < 0} {
      lappend larger [list $d $name]
    }
  }
  if {![llength $larger]} { return "" }
  return [lindex [lsort -integer -index 0 $larger] 0 1]
}
set dont_use [split $::env(DONT_USE_CELLS)]

# Returns right or left, the side whose sites the larger cell takes, and
# marks them taken; or an empty string.
proc fits_in_place {name master} {
  set inst [$::block findInst $name]
  set box [$inst getBBox]
  set grow [expr {[[[ord::get_db] findMaster $master] getWidth] - [[$inst getMaster] getWidth]}]
  if {$grow <= 0} { return right }
  set y [$box yMin]
  foreach {side x0 x1} [list right [$box xMax] [expr {[$box xMax] + $grow}] left [expr {[$box xMin] - $grow}] [$box xMin]] {
    if {[only_fill $y $x0 $x1]} {
      dict lappend ::rows $y [list $x0 $x1 $name 0]
      return $side
    }
  }
  return ""
}
set sized {}
set grown {}
set tried {}
set rounds 0
set no_room 0
while {$rounds < $::env(ECO_SIZING_ROUNDS)} {
  incr rounds
  set changed 0
  foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -sort_by_slack -slack_max $setup_margin] {
    set endpoint [get_property $path endpoint]
    set before [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cells [get_cells -quiet -of_objects $pin]
      if {![llength $cells]} continue
      set cell [lindex $cells 0]
      set name [get_full_name $cell]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [get_property $cell ref_name]
      set larger [next_size $master]
      if {$larger eq "" || [dict exists $tried $name,$larger] || [dict exists $grown $name]} continue
      dict set tried $name,$larger 1
      set side [fits_in_place $name $larger]
      if {$side eq ""} { incr no_room; continue }
      set global_before [worst_slack -max -scene func_slow]
      replace_cell $name $larger
      set after [path_slack func_slow max -to $endpoint]
      set global_after [worst_slack -max -scene func_slow]
      if {$after > $before + 0.001 && $global_after >= min($global_before, $setup_margin) - 1e-4 && [floors_kept]} {
        dict set sized $name $larger
        dict set grown $name [list $side [[$inst getMaster] getWidth] [[[ord::get_db] findMaster $master] getWidth]]
        set before $after
        incr changed
      } else {
        replace_cell $name $master
        # The sites stay marked; a later size of this cell finds them taken.
      }
    }
  }
  report [format "sizing round %d: %d cells one size up, func_slow setup %.3f ns" $rounds $changed [worst_slack -max -scene func_slow]]
  if {!$changed || [worst_slack -max -scene func_slow] >= $setup_margin} break
}
report "sizes left out for want of room beside the cell: $no_room"
summary "after sizing ([dict size $sized] cells)"

# 3. HOLD
set hold_buffers {}
foreach scene {func_fast shift_fast} {
  foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -sort_by_slack -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [dict exists $hold_buffers $name]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]]} continue
    set setup_before [least [path_slack func_slow max -to $pin] [path_slack shift_slow max -to $pin]]
    set location [[$block findInst [get_full_name $cell]] getLocation]
    set inst [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name hold_buf -net_name hold_net]
    set setup_after [least [path_slack func_slow max -to $pin] [path_slack shift_slow max -to $pin]]
    if {$setup_after < min($setup_before, $setup_margin)} {
      remove_one_buffer [get_full_name $inst]
      report "hold at $name left: a delay cell would take setup to [format %.3f $setup_after] ns"
      continue
    }
    set center [[$block findInst [get_full_name $cell]] getBBox]
    place_new [$block findInst [get_full_name $inst]] [expr {([$center xMin] + [$center xMax]) / 2}] [$center yMin]
    dict set hold_buffers $name [get_full_name $inst]
  }
}
summary "after hold repair ([dict size $hold_buffers] delay cells)"

# 4. SLEW LIMITS
# A pin over its slew limit in a slow scene gets its net's driver one size
# up, or a buffer (ECO_SLEW_BUFFER) beside a driver that has no larger
# size, kept if the pin's slew comes to ECO_SLEW_MARGIN inside the limit
# and every scene keeps its margins. On release 4.3's layout an SRAM address
# pin, whose limit at the slow corner is 0.595 ns, read 0.5986 ns at
# sign-off after the repairs of the flow had met it on their extraction.
set slew_sized 0
foreach scene {func_slow shift_slow} {
  set_mode $scene
  with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> name limit slew slack]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { report "slew at $name left: no single driver"; continue }
    set cell [get_cells -of_objects $drivers]
    set cell_name [get_full_name $cell]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} { report "slew at $name left: its driver is held"; continue }
    set master [get_property $cell ref_name]
    set larger [next_size $master]
    if {$larger eq "" || [string match sg13g2_dlygate* $master] || [dict exists $grown $cell_name]} {
      # Without a larger size, a buffer beside the driver takes the load.
      set location [$inst getLocation]
      set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [list $pin] \
                    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                    -buffer_name slew_buf -net_name slew_net]
      set new_slew [get_property $pin slew_max]
      if {$new_slew <= $limit * (1.0 - $::env(ECO_SLEW_MARGIN)) && [floors_kept]} {
        set box [$inst getBBox]
        place_new [$block findInst [get_full_name $buffer]] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
        report [format "slew at %s: %.4f -> %.4f ns (limit %.4f), %s after %s" $name $slew $new_slew $limit \
          [get_full_name $buffer] $cell_name]
        incr slew_sized
      } else {
        remove_one_buffer [get_full_name $buffer]
        report [format "slew at %s left: a buffer would give %.4f ns" $name $new_slew]
      }
      continue
    }
    set side [fits_in_place $cell_name $larger]
    if {$side eq ""} { report "slew at $name left: no room beside $cell_name"; continue }
    replace_cell $cell_name $larger
    set new_slew [get_property $pin slew_max]
    if {$new_slew <= $limit * (1.0 - $::env(ECO_SLEW_MARGIN)) && [floors_kept]} {
      dict set sized $cell_name $larger
      dict set grown $cell_name [list $side [[$inst getMaster] getWidth] [[[ord::get_db] findMaster $master] getWidth]]
      report [format "slew at %s: %.4f -> %.4f ns (limit %.4f), %s to %s" $name $slew $new_slew $limit $cell_name $larger]
      incr slew_sized
    } else {
      replace_cell $cell_name $master
      report [format "slew at %s left: %s would give %.4f ns" $name $larger $new_slew]
    }
  }
}
set_mode func_slow
summary "after slew repair ($slew_sized cells)"

# CHANGED CELLS
set resized {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
report "resized [llength $resized], added [llength $added]"
foreach {what list limit} [list resized $resized $::env(ECO_MAX_RESIZED) added $added $::env(ECO_MAX_ADDED)] {
  if {[llength $list] > $limit} { error "the round $what [llength $list] cells, over its limit of $limit" }
}

# FILL WINDOWS
# Fill is removed where it overlaps the window around a changed cell; the
# rest of the fill stays, locked with every unchanged cell.
set window [expr {round($::env(ECO_FILL_WINDOW) * $dbu)}]
set boxes {}
foreach inst [concat $resized $added] {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
report "fill cells removed within $::env(ECO_FILL_WINDOW) um of a changed cell: $fill_removed"

# Where the round put each new cell, before legalization.
set placed_at {}
foreach inst $added { dict set placed_at [$inst getName] [$inst getLocation] }

# LEGALIZATION
# A resized cell keeps its origin, or moves left by its growth where the
# sites on its left were the free ones; it and every unchanged cell, spares
# and fill among them, are locked, and the legalizer places the new cells.
dict for {name entry} $grown {
  if {[lindex $entry 0] ne "left"} continue
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set old_width [[[ord::get_db] findMaster [lindex [dict get $::cells_before $name] 0]] getWidth]
  $inst setLocation [expr {$x - ([[$inst getMaster] getWidth] - $old_width)}] $y
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS ROUTED AGAIN: those at a new or resized cell, and those whose pins changed.
set touched {}
foreach inst [concat $resized $added] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
    if {[$net getSigType] in {SIGNAL CLOCK}} { dict set touched $name $net }
  }
}
set open [open_nets]
report "open nets routed again [dict size $open]"
set touched [dict merge $touched $open]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
report "nets routed again [dict size $touched]"
global_route -end_incremental

# DISPLACEMENT
proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($::dbu)}]
}
set worst_resized 0.0
set moved_resized 0
foreach inst $resized {
  set moved [distance [$inst getLocation] [lindex [dict get $::cells_before [$inst getName]] 1]]
  set worst_resized [expr {max($worst_resized, $moved)}]
  if {$moved > 0} { incr moved_resized }
  if {$moved > $::env(ECO_MOVE_LIMIT)} { error "resized cell [$inst getName] moved $moved um, over $::env(ECO_MOVE_LIMIT) um" }
}
set worst_added 0.0
foreach inst $added {
  set moved [distance [$inst getLocation] [dict get $placed_at [$inst getName]]]
  set worst_added [expr {max($worst_added, $moved)}]
  if {$moved > $::env(ECO_NEW_LIMIT)} { error "new cell [$inst getName] landed $moved um from its place, over $::env(ECO_NEW_LIMIT) um" }
}
report [format "resized cells moved %d, farthest %.2f um; new cells farthest %.2f um from where the round put them" \
  $moved_resized $worst_resized $worst_added]

# Every unchanged cell, spares among them, keeps master, place and orientation.
set unchanged_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} continue
  lassign [dict get $::cells_before $name] master location orient
  if {$master eq [[$inst getMaster] getName] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
    incr unchanged_moved
    report "unchanged cell moved: $name"
  }
}
if {$unchanged_moved} { error "$unchanged_moved unchanged cells moved" }

eco_route_and_fill
summary "routed and filled, new and changed nets on the start extraction or none"
close $eco_report
write_db $::env(ECO_OUT_ODB)
