# The patched netlist with the scan of release 1.0: every flop swapped to
# its scan twin, the chains as the release recorded them, and each new flop
# placed in its chain right behind the register it sits beside.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design mugwort_gl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# CHAIN ORDER
# Release 1.0's chains, read from its record.
set chains {}
set record [open $::env(CHAINS) r]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain $name
}
close $record

# New flops follow their neighbour, given as pairs of name patterns.
proc sibling_name {name pairs} {
  foreach {pattern replacement} $pairs {
    if {[regsub $pattern $name $replacement sibling]} { return $sibling }
  }
  return ""
}

# Registers pair by their names without the cell suffix that synthesis adds.
proc register_name {name} {
  regsub {\$.*$} $name {} base
  return $base
}

set in_chain {}
set chained_register {}
dict for {chain names} $chains {
  foreach name $names {
    dict set in_chain $name $chain
    dict set chained_register [register_name $name] $name
  }
}

set followers {}
set new_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $in_chain $name]} continue
  # A single bit follows the first bit of a bus.
  set sibling [sibling_name [register_name $name] $::env(NEW_FLOP_SIBLINGS)]
  if {![dict exists $chained_register $sibling]} { append sibling {\[0\]} }
  if {![dict exists $chained_register $sibling]} {
    error "new flop $name has no neighbour in the chains"
  }
  set sibling [dict get $chained_register $sibling]
  dict lappend followers $sibling $name
  incr new_flops
}

set expanded {}
dict for {chain names} $chains {
  set order {}
  foreach name $names {
    lappend order $name
    if {[dict exists $followers $name]} { lappend order {*}[dict get $followers $name] }
  }
  dict set expanded $chain $order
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
set report [open $::env(CHAINS_OUT) w]
puts $report "chain\tposition\tinstance"
dict for {chain names} $expanded {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "chain $chain: $name is not in the patched netlist" }
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set previous [q_net $inst]
    puts $report "$chain\t$position\t$name"
    incr position
  }

  # The scan output's tie cell gives way to the chain's buffer.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![regexp {^sg13g2_tie} [[$tie getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$tie getName]" }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts "scan chain $chain: [llength $names] flops"
}
close $report
puts "scan netlist: $new_flops new flops joined the chains"

write_verilog $::env(NETLIST_OUT)
