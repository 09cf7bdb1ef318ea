source [file dirname [info script]]/layout_common.tcl

# NETLIST
set odb [need_file [need_env ODB]]
read_db $odb
set block [ord::get_db_block]
write_verilog [need_env NETLIST]

# LISTED CHAINS
# The clock column of release 1.0's record is not read, and the ECO's
# record leaves it out.
set listed {}
set file [open [need_file [need_env CHAINS]]]
set header [gets $file]
if {$header ni {"chain\tposition\tinstance\tclock" "chain\tposition\tinstance"}} {
  error "unexpected header in $::env(CHAINS)"
}
set columns [llength [split $header \t]]
while {[gets $file line] >= 0} {
  if {[llength [split $line \t]] != $columns} { error "unreadable line in $::env(CHAINS): $line" }
  lassign [split $line \t] chain position name
  if {$position != [expr {[dict exists $listed $chain] ? [llength [dict get $listed $chain]] : 0}]} {
    error "chain $chain is listed out of order at position $position"
  }
  dict lappend listed $chain $name
}
close $file

# TRACE
# Repair may leave buffers, delay cells and inverter pairs in a chain. The
# inverters are counted, since an odd number turns the pattern over. A
# change may put used spare gates in a chain, which pass the scan data
# while scan_en is high. The trace follows used inverters, NAND and NOR
# gates as inverters and used buffers and multiplexers as buffers, and the
# shift simulation confirms the polarity. Other used cells end a path, as
# ordinary logic does.
proc used_spare_inverts {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(inv|nand2|nor2)_[0-9]+$} $master]} { return 1 }
  if {[regexp {^sg13g2_(buf|mux2)_[0-9]+$} $master]} { return 0 }
  return ""
}

proc scan_loads {net inverters} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $master] && $pin eq "SCD"} {
      lappend found [list flop $inst $inverters]
    } elseif {[is_buffer $master]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet] $inverters]
    } elseif {[is_inverter $master]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet] [expr {$inverters + 1}]]
    } elseif {[string match spare_* [$inst getName]] && ![is_spare [$inst getName]] && ![is_flop $master]} {
      set inverts [used_spare_inverts $inst]
      set output [$inst getFirstOutput]
      if {$inverts ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inverters + $inverts}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverters] }
  }
  return $found
}

# CHAIN TABLE
set table [open [need_env CHAIN_TABLE] w]
puts $table "chain\tlength\tinverters"
set chains [llength [dict keys $listed]]
if {$chains != 8} { error "$chains chains listed, not 8" }
set in_chain {}
for {set k 0} {$k < $chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} { error "no port scan_in\[$k\]" }
  set net [$port getNet]
  set inverters 0
  set flops 0
  while {1} {
    set loads [scan_loads $net $inverters]
    if {[llength $loads] != 1} {
      error "chain $k forks or breaks after $flops flops, at [$net getName]"
    }
    lassign [lindex $loads 0] kind object inverters
    if {$kind eq "port"} break
    if {[$object getName] ne [lindex [dict get $listed $k] $flops]} {
      error "chain $k holds [$object getName] at position $flops, not the listed [lindex [dict get $listed $k] $flops]"
    }
    incr flops
    dict set in_chain [$object getName] 1
    set net [[$object findITerm Q] getNet]
  }
  if {$object ne "scan_out\[$k\]"} { error "chain $k ends on $object" }
  set length [llength [dict get $listed $k]]
  if {$flops != $length} { error "chain $k has $flops flops in the database, $length listed" }
  puts $table "$k\t$length\t$inverters"
  puts "chain $k: $length flops, $inverters inverters, to $object"
}
close $table

# FLOPS OUTSIDE THE CHAINS
# Only the spare flops (flow/spares.tcl) may stay out of the chains, and
# they are counted as a class of their own. A used spare flop is an
# ordinary flop.
set used [used_spares_found $block]
set spares 0
set unchained {}
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} continue
  set spare [is_spare [$inst getName]]
  if {$spare && [dict exists $in_chain [$inst getName]]} { error "spare flop [$inst getName] is in a chain" }
  if {$spare} {
    incr spares
  } elseif {![dict exists $in_chain [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  error "[llength $unchained] flops are in no chain, [lindex $unchained 0] among them"
}
puts "scan flops: [dict size $in_chain] in 8 chains, $spares spare flops set aside in no chain"
if {$used > 0} { puts "used spare cells counted as ordinary cells: $used" }
