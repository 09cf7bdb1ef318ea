# POWER RECOVERY IN THE CLOCK TREE, ON THE ROUTED LAYOUT
# The tree builder roots every branch behind a clock gate in an
# sg13g2_buf_8 and sizes many leaves above what their slew needs. On the
# closing layout of commit 8fc32b0 the clock buffers drew 7.1 mW of
# sign-off's 43.13 mW, and one size less on every buffer of x8 and x16
# took 1.25 mW off with the largest register clock slew unchanged
# (runs/speed-3.0.rst, Clock power recovery). This stage takes clock
# buffers one size down at a time, in passes, and keeps a change only if,
# at every mode and corner:
# - setup slack stays at least CLOCK_POWER_SETUP_FLOOR and hold slack at
#   least CLOCK_POWER_HOLD_FLOOR, or at the worst slack that the layout
#   had, if that was lower;
# - the slew at every clock pin below stays under CLOCK_POWER_SLEW at the
#   slow corner, the aim of the tree, or under what it was, if higher;
# - no slew, capacitance or fanout violation is added;
# - no register's clock comes later than the latest one before the stage;
# - the mean clock arrival moves no further than the port paths and the
#   registers on them allow (below).
# Buffers whose branch reaches a register on a port path, the registers
# that the port budgets count from, or an SRAM stay as they are. Each
# buffer keeps its place; the nets at its pins are routed again.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_spef -name slow $::env(ECO_DIR)/slow.spef
read_spef -name fast $::env(ECO_DIR)/fast.spef
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_route.tcl]

# One mode for each mode and corner, so that the port delays count from the
# mean clock arrival of that corner, as in sign-off.
set scenes {}
set modes [list func $::env(SDC_FUNC_FILE) shift $::env(SDC_SHIFT_FILE)]
foreach {mode sdc} $modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    set_mode $scene
    define_scene $scene -mode $scene -liberty $libs -spef $corner
    read_sdc -mode $scene $sdc
    lappend scenes $scene
  }
}

set block [ord::get_db_block]
set power_report [open $::env(ECO_DIR)/clock_power.rpt w]
source [file join [file dirname [info script]] spare_cells.tcl]
puts $power_report "spare cells kept from the sizing: [hold_spare_cells]"
set setup_floor $::env(CLOCK_POWER_SETUP_FLOOR)
set hold_floor $::env(CLOCK_POWER_HOLD_FLOOR)
set slew_aim $::env(CLOCK_POWER_SLEW)

proc slacks {} {
  set result {}
  foreach scene $::scenes {
    dict set result $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $result
}
proc limit_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# STATE BEFORE
set start [slacks]
set start_limits [limit_counts]
set floors {}
dict for {scene pair} $start {
  lassign $pair setup hold
  dict set floors $scene [list [expr {min($setup, $setup_floor)}] [expr {min($hold, $hold_floor)}]]
  puts $power_report [format "before %-10s setup %8.3f ns  hold %8.3f ns" $scene $setup $hold]
}
puts $power_report "before: slew, capacitance and fanout violations $start_limits"

# REGISTERS ON PORT PATHS
# In functional mode, at the slow corner: the registers that an input other
# than the scan controls reaches, and those that reach an output. In shift
# mode the reset reaches every register; there the check below keeps each
# register's clock no later than the latest one before the stage.
set_scene func_slow
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en scan_mode}} { lappend inputs $port }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if {$name ne ""} { dict set port_registers $name 1 }
}
# The port delays count from the clock pin of the register nearest the
# mean arrival (the SDC's at_mean_arrival); that register's clock stays.
foreach clock {clk_pix clk_fab} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "no reference pin for $clock: $words" }
  dict set port_registers [get_full_name [get_cells -of_objects [lindex $words $at+1]]] 1
}
puts $power_report "registers on port paths in functional mode, and the reference registers [dict size $port_registers]"

# CLOCK BUFFERS AND THEIR BRANCHES
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
# The clock pins below a net, through buffers, inverters, delay cells and
# clock gates, as names of
# pins, and the register pins among them; the flag says whether an SRAM or
# a register on a port path is among them. The walk stops at a spare
# clock's gate: nothing behind it toggles, and its tree is held.
proc branch {net} {
  set pins {}
  set registers {}
  set held 0
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[string match spare_* [$inst getName]]} continue
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
          || [string match sg13g2_dlygate* $master] || [lsearch -exact $::gates $master] >= 0} {
        lappend todo [output_net $inst]
      } else {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$inst getMaster] isBlock] || [dict exists $::port_registers [$inst getName]]} { set held 1 }
      }
    }
  }
  return [list $held $pins $registers]
}
# The latest clock arrival at these pins, in the scene of commands.
proc latest {pins} {
  set worst -1e9
  foreach name $pins {
    set worst [expr {max($worst, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $worst
}
# Slews are read at the slow corner (scene func_slow).
proc max_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
  }
  return $worst
}

# The latest register clock arrival of each clock at each corner.
set all_registers {}
foreach clock {clk_pix clk_fab} {
  lappend all_registers {*}[lindex [branch [$block findNet $clock]] 2]
}
set latest_before {}
foreach scene {func_slow func_fast} {
  set_scene $scene
  dict set latest_before $scene [latest $all_registers]
  puts $power_report [format "latest register clock arrival %-10s %.3f ns" $scene [dict get $latest_before $scene]]
}
set_scene func_slow

# MEAN CLOCK ARRIVAL
# Sign-off counts the port budgets from the register nearest the mean clock
# arrival of the layout it reads, and holds the registers on port paths to
# that mean. Sizing down makes branches later and moves the mean, which the
# port delays read here do not follow; the stage keeps that move within
# the port paths' slack above the floors and within the room that the
# port registers leave under sign-off's limit on their distance from the
# mean (0.3 ns in functional mode, 1.2 ns in shift mode with macros on
# port paths; CLOCK_POWER_SKEW_MARGIN kept in hand).
proc latency {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising clock arrival at $pin in $scene"
  }
  return [expr {($early + $late) / 2}]
}
set mean_scenes {func_slow func_fast}
set latencies {}
set clock_of {}
foreach clock {clk_pix clk_fab} {
  foreach pin [lindex [branch [$block findNet $clock]] 2] {
    if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} continue
    dict set clock_of $pin $clock
    foreach scene $mean_scenes { dict set latencies $pin $scene [latency $pin $scene $clock] }
  }
}
set skew_margin $::env(CLOCK_POWER_SKEW_MARGIN)
set room {}
foreach scene $mean_scenes {
  set mode_slack_in 1e9
  set mode_hold_out 1e9
  foreach mode {func shift} {
    set s "${mode}_[lindex [split $scene _] 1]"
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes $s -group_path_count 1 -sort_by_slack] {
      set mode_slack_in [expr {min($mode_slack_in, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay min -scenes $s -group_path_count 1 -sort_by_slack] {
      set mode_hold_out [expr {min($mode_hold_out, [get_property $path slack])}]
    }
  }
  set r [expr {min($mode_slack_in - $setup_floor, $mode_hold_out - $hold_floor)}]
  foreach clock {clk_pix clk_fab} {
    set sum 0.0
    set n 0
    set early_port 1e9
    set early_all 1e9
    dict for {pin c} $clock_of {
      if {$c ne $clock} continue
      set t [dict get $latencies $pin $scene]
      set sum [expr {$sum + $t}]
      incr n
      set early_all [expr {min($early_all, $t)}]
      if {[dict exists $port_registers [file dirname $pin]]} { set early_port [expr {min($early_port, $t)}] }
    }
    set mean [expr {$sum / $n}]
    dict set mean_count $clock $n
    set r_clock [expr {min($r, 0.3 - $skew_margin - ($mean - $early_port), 1.2 - $skew_margin - ($mean - $early_all))}]
    dict set room $clock $scene $r_clock
    dict set moved $clock $scene 0.0
    puts $power_report [format "%s %-10s mean clock arrival %.3f ns over %d registers, room for it to move %.3f ns" \
      $clock $scene $mean $n $r_clock]
  }
}

set candidates {}
set held_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name]} continue
  # Cells held from the repairs, the spare cells among them, keep their size.
  if {[$inst isDoNotTouch]} continue
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $sizes $master] < 0 || $master eq "sg13g2_buf_1"} continue
  lassign [branch [output_net $inst]] held pins registers
  if {$held} { incr held_count; continue }
  lappend candidates [list [lsearch -exact $sizes $master] $name $pins $registers]
}
# Largest cells first, or with CLOCK_POWER_ORDER = leaves the buffers with
# the fewest registers below them first, then by name, so that runs repeat.
set candidates [lsort -index 1 $candidates]
if {$::env(CLOCK_POWER_ORDER) eq "leaves"} {
  set candidates [lsort -command {apply {{a b} {expr {[llength [lindex $a 3]] - [llength [lindex $b 3]]}}}} $candidates]
} elseif {$::env(CLOCK_POWER_ORDER) eq "size"} {
  set candidates [lsort -integer -index 0 $candidates]
} else {
  error "CLOCK_POWER_ORDER is $::env(CLOCK_POWER_ORDER), not size or leaves"
}
puts $power_report "clock buffers with a smaller size [expr {[llength $candidates] + $held_count}], left as they are for ports and SRAMs $held_count"
flush $power_report

# SIZING DOWN
# Each pass takes each buffer one size down and keeps the change only if
# every check holds; a buffer that fails once stays at the size it has.
set_scene func_slow
eco_record_state
remove_fillers
global_route -start_incremental
set changed {}
set tried 0
set pass 0
while {[llength $candidates]} {
  incr pass
  set next {}
  set kept 0
  foreach candidate $candidates {
    lassign $candidate index name pins registers
    unset -nocomplain next_moved
    set inst [get_cells $name]
    set old [lindex $sizes $index]
    set new [lindex $sizes [expr {$index + 1}]]
    set slew_before [max_slew $pins]
    replace_cell $inst $new
    incr tried
    set ok 1
    set slew_after [max_slew $pins]
    if {$slew_after > max($slew_aim, $slew_before)} { set ok 0 }
    if {$ok} {
      foreach count [limit_counts] count0 $start_limits {
        if {$count > $count0} { set ok 0 }
      }
    }
    if {$ok} {
      foreach scene {func_slow func_fast} {
        set_scene $scene
        if {[latest $registers] > [dict get $latest_before $scene]} { set ok 0 }
      }
      set_scene func_slow
    }
    set shifts {}
    if {$ok} {
      foreach scene $mean_scenes {
        set sum 0.0
        set clock ""
        foreach pin $registers {
          if {![dict exists $clock_of $pin]} continue
          set clock [dict get $clock_of $pin]
          set t [latency $pin $scene $clock]
          set sum [expr {$sum + $t - [dict get $latencies $pin $scene]}]
          dict set shifts $pin $scene $t
        }
        if {$clock eq ""} continue
        set move [expr {[dict get $moved $clock $scene] + $sum / [dict get $mean_count $clock]}]
        if {$move > [dict get $room $clock $scene]} { set ok 0; break }
        dict set next_moved $clock $scene $move
      }
    }
    if {$ok} {
      foreach scene $scenes {
        lassign [dict get $floors $scene] setup_min hold_min
        if {[worst_slack -max -scene $scene] < $setup_min || [worst_slack -min -scene $scene] < $hold_min} {
          set ok 0
          break
        }
      }
    }
    if {$ok} {
      dict for {pin times} $shifts { dict for {scene t} $times { dict set latencies $pin $scene $t } }
      if {[info exists next_moved]} {
        dict for {clock times} $next_moved { dict for {scene move} $times { dict set moved $clock $scene $move } }
      }
      dict set changed $name $new
      incr kept
      if {$index + 2 < [llength $sizes]} { lappend next [list [expr {$index + 1}] $name $pins $registers] }
    } else {
      replace_cell $inst $old
    }
  }
  puts $power_report "pass $pass: tried [llength $candidates], one size down [expr {$kept}]"
  set candidates $next
  flush $power_report
}

# STATE AFTER
dict for {name new} $changed {
  puts $power_report "[lindex [dict get $::cells_before $name] 0] -> $new $name"
}
puts $power_report "buffers sized down [dict size $changed] in $tried trials"
dict for {scene pair} [slacks] {
  lassign $pair setup hold
  puts $power_report [format "after  %-10s setup %8.3f ns  hold %8.3f ns" $scene $setup $hold]
}
puts $power_report "after: slew, capacitance and fanout violations [limit_counts]"
dict for {clock times} $moved {
  dict for {scene move} $times {
    puts $power_report [format "%s %-10s mean clock arrival moved %.3f ns" $clock $scene $move]
  }
}
flush $power_report

eco_place_and_route_globally $power_report {SIGNAL CLOCK}
eco_route_and_fill
close $power_report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
