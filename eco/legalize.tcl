# LEGALIZE register on release 4.0's routed database. Every gate of the
# change is a named spare cell, rewired pin by pin; no cell is added,
# removed, resized or moved, and only the nets that change are routed again.
foreach lib $::env(ECO_LIBERTY) { read_liberty $lib }
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::eco_route_options {}
if {[info exists ::env(ECO_TOOL_TCL)]} { source $::env(ECO_TOOL_TCL) }

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set spare_table [open $::env(ECO_SPARE_LIST) w]
puts $spare_table "spare\tcell\tfunction\tpins"

# EDIT HELPERS
# A net is named by a word. "tap" binds a word to the net that a pin of the
# start database is on; any other word is a new net of the change.
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "the start database has no instance $name" }
  return $inst
}

proc tap {word name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name/$pin is on no net" }
  set ::nets($word) [$iterm getNet]
}

proc net_of {word} {
  if {![info exists ::nets($word)]} {
    set ::nets($word) [odb::dbNet_create $::block legalize_$word]
    dict set ::touched legalize_$word $::nets($word)
  }
  return $::nets($word)
}

proc wire {name function args} {
  set inst [instance $name]
  $inst setDoNotTouch 0
  set pins {}
  foreach {pin word} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      dict set ::touched [$old getName] $old
    }
    $iterm connect [net_of $word]
    dict set ::touched [[net_of $word] getName] [net_of $word]
    lappend pins "$pin=[[net_of $word] getName]"
  }
  if {[string match spare_* $name]} {
    dict set ::used $name 1
    puts $::spare_table "$name\t[[$inst getMaster] getName]\t$function\t[join $pins { }]"
  }
  puts $::report "[format %-28s $name] [join $pins { }]"
}

# STATE OF THE START DATABASE
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched {}
set used {}

# NETS TAPPED
# Buffered AHB inputs
foreach bit {2 3 4 6 7 8 9 10 11} name {input1162 input1163 input1164 input1166 input1167 input1168 input1169 input1159 input1160} {
  tap address_$bit $name X
}
tap address_5 input1165 X
tap write_data_0 input1176 X
tap write_data_1 input1181 X

# Register bank flops and their next states
for {set bit 0} {$bit < 10} {incr bit} {
  tap data_word_$bit "u_regs.data_word\\\[$bit\\\]\$_DFF_PN0_" Q
}
tap write_phase {u_regs.write_phase$_DFF_PN0_} Q
tap read_phase {u_regs.read_phase$_DFF_PN0_} Q
tap write_phase_next {u_regs.write_phase$_DFF_PN0_} D
tap response_next {u_regs.ahb_hresp$_DFF_PN0_} D
# HREADYOUT resets to 1, so its flop holds the inverted value.
tap ready_next {u_regs.ahb_hreadyout$_DFF_PN1_} D
tap commit_req_next {u_regs.commit_req$_DFF_PN0_} D
tap commit_wait_next {u_regs.commit_wait$_DFF_PN0_} D
tap read_data_0 output1383 A
tap read_data_1 output1394 A

# The delayed staged clear, active low: the NAND of reset_age[2] and the
# inverted resetting flop, which opens every staged word's gate.
tap staged_clear_n _044709_ Y
set clear_gate [instance _044709_]
if {[[$clear_gate getMaster] getName] ne "sg13g2_nand2_1"
    || [[[$clear_gate findITerm A] getNet] getName] ne {u_regs.reset_age\[2\]}} {
  error "_044709_ is not the staged clear of release 4.0"
}

# Clocks, resets and scan enables
tap fabric_leaf clkbuf_leaf_4_clk_fab X
tap knee_coeff_leaf clkbuf_leaf_8__000692_ X
tap recheck_coeff_leaf clkbuf_leaf_4__000667_ X
tap knee_reset rebuffer20358 X
tap recheck_reset fanout12530 X
tap staged_high {u_regs.g_staged\[6\].g_register.value\[8\]$_DFF_P__1110} L_HI
tap fabric_scan_enable {u_regs.write_phase$_DFF_PN0_} SCE
tap fabric_link_enable rebuffer2135 Y
tap word_clock spare_m2x8_fabgate_0 GCLK

# Gain registers: next state, scan data and scan enable of each bit
for {set bit 0} {$bit < 13} {incr bit} {
  tap knee_scan_$bit "u_knee.gain_g\\\[$bit\\\]\$_DFF_PP0_" SCD
  tap recheck_scan_$bit "u_recheck.limit_g\\\[$bit\\\]\$_DFF_PP0_" SCD
}
tap knee_scan_enable {u_knee.gain_g\[0\]$_DFF_PP0_} SCE
tap recheck_scan_enable {u_recheck.limit_g\[0\]$_DFF_PP0_} SCE

global_route -start_incremental

# WORD 0x068, ADDRESS PHASE
# A write to the word while a commit is pending is refused. The term is
# taken from the next state of the write phase, which already holds the
# transfer, the write and every other refusal.
puts $report "== register bank, address phase"
wire spare_m2x8_nor2_0 "address bits 2 and 4 low" A address_2 B address_4 Y address_low_a
wire spare_m2x8_nor2_1 "address bits 7 and 8 low" A address_7 B address_8 Y address_low_b
wire spare_m2x8_nor2_2 "address bits 9 and 10 low" A address_9 B address_10 Y address_low_c
wire spare_m2x8_nor2_3 "no commit pending next, low" A commit_req_next B commit_wait_next Y commit_idle_next
wire spare_m2x8_nor2_4 "address bit 11 low, commit pending" A address_11 B commit_idle_next Y pending_high_clear
wire spare_m2x8_nand2_0 "low address bits, part" A address_low_a B address_low_b Y address_low_ab_n
wire spare_m2x8_nand2_1 "low address bits and bit 6" A address_low_c B address_6 Y address_low_c6_n
wire spare_m2x8_nand2_2 "address bits 3 and 5" A address_3 B address_5 Y address_35_n
wire spare_m2x8_nor2_5 "address bits 2, 4, 6 to 10" A address_low_ab_n B address_low_c6_n Y address_low
wire spare_m2x8_nand2_3 "decode with pending" A address_low B pending_high_clear Y refuse_part_n
wire spare_m2x8_a21oi_0 "word 0x068 while pending" A1 refuse_part_n A2 refuse_part_n B1 address_35_n Y refuse_legalize
wire spare_m2x8_inv_0 "write phase next, inverted" A write_phase_next Y write_phase_next_n
wire spare_m2x8_a21oi_1 "write phase next" A1 write_phase_next_n A2 write_phase_next_n B1 refuse_legalize Y write_phase_legal
wire spare_m2x8_nand2_4 "new error, inverted" A write_phase_next B refuse_legalize Y new_error_n
wire spare_m2x8_inv_1 "response next, inverted" A response_next Y response_next_n
wire spare_m2x8_nand2_5 "response next" A response_next_n B new_error_n Y response_legal
wire spare_m2x8_inv_2 "ready next, stored inverted" A ready_next Y ready_next_n
wire spare_m2x8_a21oi_2 "ready next (held inverted), set by a new error" A1 ready_next_n A2 new_error_n Y ready_legal
wire {u_regs.write_phase$_DFF_PN0_} "" D write_phase_legal
wire {u_regs.ahb_hresp$_DFF_PN0_} "" D response_legal
wire {u_regs.ahb_hreadyout$_DFF_PN1_} "" D ready_legal

# WORD 0x068, DATA PHASE
puts $report "== register bank, data phase"
wire spare_m2x7_nor2_0 "word bits 0 and 2 low" A data_word_0 B data_word_2 Y word_low_a
wire spare_m2x7_nor2_1 "word bits 5 and 6 low" A data_word_5 B data_word_6 Y word_low_b
wire spare_m2x7_nor2_2 "word bits 7 and 8 low" A data_word_7 B data_word_8 Y word_low_c
wire spare_m2x7_inv_0 "word bit 9, inverted" A data_word_9 Y data_word_9_n
wire spare_m2x7_nand2_0 "word low bits, part" A word_low_a B word_low_b Y word_low_ab_n
wire spare_m2x7_nand2_1 "word low bits, part" A word_low_c B data_word_9_n Y word_low_c9_n
wire spare_m2x7_nor2_3 "word bits 0, 2, 5 to 9 low" A word_low_ab_n B word_low_c9_n Y word_low
wire spare_m2x7_nand2_2 "word bits 1 and 3" A data_word_1 B data_word_3 Y word_13_n
wire spare_m2x7_inv_1 "word bit 4, inverted" A data_word_4 Y data_word_4_n
wire spare_m2x7_a21oi_0 "word bits 1, 3 and 4" A1 word_13_n A2 word_13_n B1 data_word_4_n Y word_134
wire spare_m2x7_a21oi_1 "word bits 1 and 3 low" A1 data_word_1 A2 data_word_1 B1 data_word_3 Y word_13_low
wire spare_m2x7_inv_2 "word bit 1 or 3" A word_13_low Y word_13_any
wire spare_m2x7_nand2_3 "word 0x068, inverted" A word_low B word_134 Y word_legalize_n
wire spare_m2x7_inv_3 "word 0x068" A word_legalize_n Y word_legalize
wire spare_m1x7_nor2_0 "word bits 1, 3 and 4 low" A word_13_any B data_word_4 Y word_134_low
wire spare_m1x7_nand2_0 "write strobe, inverted" A write_phase B word_legalize Y write_legalize_n
wire spare_m1x7_nand2_1 "read of word 0x068, inverted" A read_phase B word_legalize Y read_legalize_n
wire spare_m1x7_inv_0 "read of word 0x068" A read_legalize_n Y read_legalize
wire spare_m1x7_nand2_2 "word 0, inverted" A word_low B word_134_low Y word_id_n
wire spare_m1x7_inv_1 "read phase, inverted" A read_phase Y read_phase_n
wire spare_m1x7_nor2_1 "read of ID" A word_id_n B read_phase_n Y read_id

# STAGED BITS
# Built as every staged word: no reset (the pin is tied high), a word gate
# opened by the write strobe or the delayed clear, and the clear through D.
puts $report "== register bank, staged bits"
wire spare_m2x8_clkbuf_0 "staged clear, local copy" A staged_clear_n X staged_clear_local_n
wire spare_m2x8_a22oi_0 "word gate enable" A1 write_legalize_n A2 staged_clear_local_n Y word_enable
wire spare_m2x8_fabgate_0 "word gate" CLK fabric_leaf GATE word_enable SCE fabric_scan_enable
wire spare_m2x8_mux2_1 "KNEE_BYPASS data" A0 staged_clear_local_n A1 write_data_0 S staged_clear_local_n X staged_knee_next
wire spare_m2x8_mux2_2 "RECHECK_BYPASS data" A0 staged_clear_local_n A1 write_data_1 S staged_clear_local_n X staged_recheck_next
wire spare_m2x8_fabflop_1 "staged KNEE_BYPASS" D staged_knee_next RESET_B staged_high Q staged_knee
wire spare_m2x8_fabflop_2 "staged RECHECK_BYPASS" D staged_recheck_next RESET_B staged_high Q staged_recheck

# READ-BACK AND ID
puts $report "== register bank, read-back"
wire spare_m2x9_a21oi_0 "read data bit 0 terms" A1 read_legalize A2 staged_knee B1 read_id Y read_terms_0_n
wire spare_m2x9_inv_0 "read data bit 0, inverted" A read_data_0 Y read_data_0_n
wire spare_m2x9_nand2_0 "read data bit 0" A read_data_0_n B read_terms_0_n Y read_legal_0
wire spare_m2x9_nand2_1 "read data bit 1 term" A read_legalize B staged_recheck Y read_terms_1_n
wire spare_m2x9_inv_1 "read data bit 1, inverted" A read_data_1 Y read_data_1_n
wire spare_m2x9_nand2_2 "read data bit 1" A read_data_1_n B read_terms_1_n Y read_legal_1
wire output1383 "" A read_legal_0
wire output1394 "" A read_legal_1

# ACTIVE BITS AND GAIN FORCE
# The gain registers' own D paths have 0.37 ns (knee) and 0.24 ns
# (re-check) of setup slack, too little for a gate and its detour to a
# module. The force goes through each register's scan multiplexer: the
# scan enable becomes scan_en or the active bit, and the scan data becomes
# the chain's data in shift and the forced bit otherwise (0, or 1 for bit
# 12), so the register loads 4096 while the bit is set.
puts $report "== knee"
wire spare_m2x8_buf_0 "KNEE_BYPASS towards the knee" A staged_knee X staged_knee_far
wire spare_m4x6_buf_0 "KNEE_BYPASS towards the knee" A staged_knee_far X staged_knee_far_2
wire spare_m5x5_pixflop_1 "active KNEE_BYPASS" CLK knee_coeff_leaf D staged_knee_far_2 RESET_B knee_reset Q knee_bypass
wire spare_m4x7_nor2_0 "gain scan enable, inverted" A knee_scan_enable B knee_bypass Y knee_force_n
wire spare_m4x7_inv_0 "gain scan enable, bits 0 to 6" A knee_force_n Y knee_force_a
wire spare_m4x7_inv_1 "gain scan enable, bits 7 to 12" A knee_force_n Y knee_force_b
wire spare_m4x7_buf_0 "scan enable for the gain bits" A knee_scan_enable X knee_shift_a
wire spare_m5x7_buf_0 "scan enable for the gain bits" A knee_scan_enable X knee_shift_b
wire spare_m4x7_mux2_0 "gain bit 0 scan data" A1 knee_scan_0 S knee_shift_a X knee_forced_0
wire spare_m4x7_mux2_1 "gain bit 1 scan data" A1 knee_scan_1 S knee_shift_a X knee_forced_1
wire spare_m5x7_mux2_0 "gain bit 2 scan data" A1 knee_scan_2 S knee_shift_b X knee_forced_2
wire spare_m5x7_mux2_1 "gain bit 3 scan data" A1 knee_scan_3 S knee_shift_b X knee_forced_3
wire spare_m4x8_mux2_0 "gain bit 4 scan data" A1 knee_scan_4 S knee_shift_a X knee_forced_4
wire spare_m4x8_mux2_1 "gain bit 5 scan data" A1 knee_scan_5 S knee_shift_a X knee_forced_5
foreach bit {6 7 8 9} index {0 1 2 3} {
  wire spare_m5x7_nand2_$index "gain bit $bit scan data, inverted" A knee_scan_$bit B knee_shift_b Y knee_forced_${bit}_n
  wire spare_m5x7_inv_$index "gain bit $bit scan data" A knee_forced_${bit}_n Y knee_forced_$bit
}
foreach bit {10 11} index {0 1} {
  wire spare_m4x8_nand2_$index "gain bit $bit scan data, inverted" A knee_scan_$bit B knee_shift_a Y knee_forced_${bit}_n
  wire spare_m4x8_inv_$index "gain bit $bit scan data" A knee_forced_${bit}_n Y knee_forced_$bit
}
wire spare_m4x7_inv_2 "gain bit 12 chain data, inverted" A knee_scan_12 Y knee_scan_12_n
wire spare_m4x7_nand2_0 "gain bit 12 scan data" A knee_scan_12_n B knee_shift_a Y knee_forced_12
for {set bit 0} {$bit < 13} {incr bit} {
  wire "u_knee.gain_g\\\[$bit\\\]\$_DFF_PP0_" "" SCD knee_forced_$bit SCE [expr {$bit < 7 ? "knee_force_a" : "knee_force_b"}]
}

puts $report "== re-check"
wire spare_m2x8_buf_1 "RECHECK_BYPASS towards the re-check" A staged_recheck X staged_recheck_far
wire spare_m3x6_buf_0 "RECHECK_BYPASS towards the re-check" A staged_recheck_far X staged_recheck_far_2
wire spare_m5x4_pixflop_1 "active RECHECK_BYPASS" CLK recheck_coeff_leaf D staged_recheck_far_2 RESET_B recheck_reset Q recheck_bypass
wire spare_m4x2_buf_0 "active RECHECK_BYPASS towards the gain" A recheck_bypass X recheck_bypass_far
wire spare_m4x1_nor2_0 "gain scan enable, inverted" A recheck_scan_enable B recheck_bypass_far Y recheck_force_n
wire spare_m4x1_inv_0 "gain scan enable, bits 0 to 6" A recheck_force_n Y recheck_force_a
wire spare_m4x1_inv_1 "gain scan enable, bits 7 to 12" A recheck_force_n Y recheck_force_b
wire spare_m4x1_buf_0 "scan enable for the gain bits" A recheck_scan_enable X recheck_shift_a
wire spare_m5x0_buf_0 "scan enable for the gain bits" A recheck_scan_enable X recheck_shift_b
wire spare_m4x1_mux2_0 "gain bit 0 scan data" A1 recheck_scan_0 S recheck_shift_a X recheck_forced_0
wire spare_m4x1_mux2_1 "gain bit 1 scan data" A1 recheck_scan_1 S recheck_shift_a X recheck_forced_1
wire spare_m5x0_mux2_0 "gain bit 2 scan data" A1 recheck_scan_2 S recheck_shift_b X recheck_forced_2
wire spare_m5x0_mux2_1 "gain bit 3 scan data" A1 recheck_scan_3 S recheck_shift_b X recheck_forced_3
foreach bit {4 5 6 7} index {0 1 2 3} {
  wire spare_m5x1_mux2_$index "gain bit $bit scan data" A1 recheck_scan_$bit S recheck_shift_a X recheck_forced_$bit
}
foreach bit {8 9 10 11} index {0 1 2 3} {
  wire spare_m5x0_nand2_$index "gain bit $bit scan data, inverted" A recheck_scan_$bit B recheck_shift_b Y recheck_forced_${bit}_n
  wire spare_m5x0_inv_$index "gain bit $bit scan data" A recheck_forced_${bit}_n Y recheck_forced_$bit
}
wire spare_m4x1_inv_2 "gain bit 12 chain data, inverted" A recheck_scan_12 Y recheck_scan_12_n
wire spare_m4x1_nand2_0 "gain bit 12 scan data" A recheck_scan_12_n B recheck_shift_a Y recheck_forced_12
for {set bit 0} {$bit < 13} {incr bit} {
  wire "u_recheck.limit_g\\\[$bit\\\]\$_DFF_PP0_" "" SCD recheck_forced_$bit SCE [expr {$bit < 7 ? "recheck_force_a" : "recheck_force_b"}]
}

# SCAN
# Each used flop goes into a chain of its clock just ahead of a flop on the
# same clock net or gate, so that the new link sees no clock skew.
puts $report "== scan"
set chains {}
set chain_file [open $::env(SCAN_CHAINS_IN)]
gets $chain_file chain_header
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain [list $name $clock]
}
close $chain_file

proc link {flop before {enable ""}} {
  set found ""
  dict for {chain members} $::chains {
    set index [lsearch -index 0 -exact $members $before]
    if {$index >= 0} { set found $chain; break }
  }
  if {$found eq ""} { error "$before is in no scan chain" }
  set clock [lindex [lindex $members $index] 1]
  tap link_in_$flop $before SCD
  if {$enable eq ""} {
    tap link_enable_$flop $before SCE
    set enable link_enable_$flop
  }
  wire $flop "scan chain link" SCD link_in_$flop SCE $enable
  tap link_out_$flop $flop Q
  wire $before "" SCD link_out_$flop
  dict set ::chains $found [linsert $members $index [list $flop $clock]]
  puts $::report "$flop joins chain $found ahead of $before"
}

link spare_m5x5_pixflop_1 {u_knee.knee_start\[10\]$_DFF_PP1_}
link spare_m5x4_pixflop_1 {u_recheck.k_g_cr\[7\]$_DFF_PP1_}
link spare_m2x8_fabflop_1 {u_regs.g_staged\[6\].g_register.value\[8\]$_DFF_P_} fabric_link_enable
link spare_m2x8_fabflop_2 {u_regs.g_staged\[6\].g_register.value\[12\]$_DFF_P_} fabric_link_enable

set chain_file [open $::env(SCAN_CHAINS_OUT) w]
puts $chain_file $chain_header
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $chain_file "$chain\t$position\t[join $member \t]"
    incr position
  }
}
close $chain_file
puts $report "chain lengths: [join [lmap {chain members} $chains {llength $members}] { }]"

# CHECKS OF THE EDIT
# Every touched net has one driver and at most 8 loads (the fanout limit),
# and the used spare flops sit on their clocks.
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  incr drivers [llength [$net getBTerms]]
  if {$loads == 0 && [string match legalize_* $name]} { error "new net $name has no load" }
  if {$loads > 0 && $drivers != 1} { error "net $name has $drivers drivers" }
  if {$loads > 8} { error "net $name has $loads loads, over the fanout limit of 8" }
}
foreach {flop clock} {spare_m2x8_fabflop_1 word_clock spare_m2x8_fabflop_2 word_clock} {
  if {[[[instance $flop] findITerm CLK] getNet] ne $nets($clock)} { error "$flop is not on the word gate" }
}
foreach {word limit} {fabric_leaf 8 knee_coeff_leaf 8 recheck_coeff_leaf 8} {
  set count [llength [$nets($word) getITerms]]
  puts $report "clock net [$nets($word) getName]: [expr {$count - 1}] loads"
  if {$count - 1 > $limit} { error "clock net [$nets($word) getName] is over $limit loads" }
}

# ROUTING
# Only the nets whose pins changed lose their wires.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "nets routed again: [dict size $touched]"
puts $report "spares used: [dict size $used]"
flush $report
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 {*}$::eco_route_options
set markers [open $::env(ECO_DRC_REPORT)]
set count [regexp -all -line {^\s*violation type:} [read $markers]]
close $markers
if {$count} { error "$count routing markers remain, see $::env(ECO_DRC_REPORT)" }
if {[check_antennas]} { error "antenna violations after the route" }

# NO CELL ADDED, REMOVED, RESIZED OR MOVED
set cells_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} { error "cell $name was added" }
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict get $cells_before $name] ne $state} { error "cell $name changed: $state" }
  incr cells_after
}
if {$cells_after != [dict size $cells_before]} { error "cells were removed" }
puts $report "cells: $cells_after, as in the start database"

close $spare_table
close $report
write_db $::env(ECO_OUT_ODB)
