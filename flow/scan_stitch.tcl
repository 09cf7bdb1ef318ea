source $::env(FLOW_SCRIPTS)/scan_trace.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS BY CLOCK
set clock_of {}
set flops {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  set port [clock_port $inst]
  if {$port ni {clk_pix clk_fab}} { error "cannot trace the clock of [$inst getName]" }
  dict set clock_of [$inst getName] $port
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through a stripe: down its west half, up its east half, so that
# both ends of the chain lie near the scan pins on the north edge. The band
# height roughly balances the runs across the bands against the hops inside.
proc serpentine {cells} {
  set cells [lsort -integer -index 1 $cells]
  set half [expr {[llength $cells] / 2}]
  set order {}
  foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] direction {down up} {
    if {![llength $part]} continue
    set xs [lmap cell $part {lindex $cell 1}]
    set ys [lmap cell $part {lindex $cell 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max(1, int(sqrt(double($width) * $height / [llength $part])))}]
    set bands {}
    foreach cell $part {
      dict lappend bands [expr {[lindex $cell 2] / $band}] $cell
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$east} { set row [lreverse $row] }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# CHAINS
# Seven chains share the pixel clock's flops in stripes from west to east,
# and one chain takes the fabric clock's.
set pixel_chains $::env(SCAN_CHAINS_PIXEL)
set pixel [lsort -integer -index 1 [dict get $flops clk_pix]]
set chains {}
for {set k 0} {$k < $pixel_chains} {incr k} {
  set first [expr {$k * [llength $pixel] / $pixel_chains}]
  set last [expr {($k + 1) * [llength $pixel] / $pixel_chains - 1}]
  lappend chains [serpentine [lrange $pixel $first $last]]
}
lappend chains [serpentine [dict get $flops clk_fab]]

# A chain must not end on a synchronizer's first stage, nor start or end on
# an SRAM capture register: those are clocked about 1 ns after the mean
# clock arrival, and a chain's first flop takes a scan input and its last
# drives a scan output, which makes either a port register in both modes.
# The nearest flop further in takes the place instead.
proc capture_register {inst} {
  return [string match {u_line_store.g_slot*.u_sram.read_data*} [$inst getName]]
}

proc chain_end_allowed {inst clock_of} {
  if {[capture_register $inst]} { return 0 }
  return [expr {![sync_first_stage $inst $clock_of]}]
}

for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  for {set i 0} {$i < [llength $chain]} {incr i} {
    if {![capture_register [lindex $chain $i 0]]} break
  }
  if {$i == [llength $chain]} { error "chain $k holds only capture registers" }
  if {$i != 0} {
    set moved [lindex $chain $i]
    set chain [linsert [lreplace $chain $i $i] 0 $moved]
    lset chains $k $chain
  }
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {[chain_end_allowed [lindex $chain $i 0] $clock_of]} break
  }
  if {$i < 0} { error "chain $k holds only synchronizer first stages and capture registers" }
  if {$i != $last} {
    set moved [lindex $chain $i]
    set chain [linsert [lreplace $chain $i $i] end $moved]
    lset chains $k $chain
  }
}

# STITCHING
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

set buffer_master [$db findMaster sg13g2_buf_1]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$previous eq "NULL"} { error "scan_in\[$k\] has no net" }
  set position 0
  foreach cell $chain {
    set inst [lindex $cell 0]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set previous [q_net $inst]
    puts $report "$k\t$position\t[$inst getName]\t[dict get $clock_of [$inst getName]]"
    incr position
  }

  # The RTL ties scan_out low until the chains exist: its tie cell gives way
  # to a buffer from the chain's last flop.
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver [net_driver $out_net]
  if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
    set tie [$driver getInst]
    if {![regexp {^sg13g2_tie} [[$tie getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
      error "scan_out\[$k\] is driven by [$tie getName], not by a tie cell of its own"
    }
    odb::dbInst_destroy $tie
  }
  set last [lindex $chain end 0]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $k: [llength $chain] flops on [dict get $clock_of [$last getName]], ends on [$last getName]"
}
close $report
