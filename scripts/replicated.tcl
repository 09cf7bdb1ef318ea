source [file dirname [info script]]/layout_common.tcl

set source [read_layout slow]
set block [ord::get_db_block]

# SOURCES
proc data_source {inst} {
  set iterm [$inst findITerm D]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_source [$iterm getNet]]
    if {$driver eq ""} { return "" }
    if {[is_port $driver]} { return [list port [$driver getName] $inverted] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} { return "" }
    if {[is_buffer $master]} {
      set iterm [$cell findITerm A]
    } elseif {[is_inverter $master]} {
      set iterm [$cell findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      return [list pin [$cell getName]/[[$driver getMTerm] getName] $inverted]
    }
  }
  error "the data input of [$inst getName] is deeper than 64 cells"
}

proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_source [$iterm getNet]]
    if {$driver eq ""} { error "the clock of [$inst getName] has no driver" }
    if {[is_port $driver]} { return [$driver getName] }
    set cell [$driver getInst]
    if {![is_buffer [[$cell getMaster] getName]] && ![is_inverter [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set iterm [$cell findITerm A]
  }
  error "the clock of [$inst getName] is deeper than 64 cells"
}

# LOADS
# Input pins driven by a net, through buffers and inverters, which are not
# counted themselves. Scan data inputs only matter in shift mode, so they
# are left out here and in the fanout cone.
proc scan_input {iterm} { expr {[[$iterm getMTerm] getName] eq "SCD"} }

proc loads {net} {
  if {$net eq "NULL"} { return 0 }
  set count [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [scan_input $iterm]} continue
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[is_buffer $master] || [is_inverter $master]} {
      incr count [loads [[$cell getFirstOutput] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

proc direct_fanout {net} {
  if {$net eq "NULL"} { return 0 }
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

# FANOUT CONE
proc units_reached {net} {
  set units {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [scan_input $iterm]} continue
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[is_flop [$master getName]] || [is_clock_gate [$master getName]] || [$master isBlock]} {
        if {![regexp {^(u_[a-z0-9_]+)\.} [plain_name [$cell getName]] -> unit]} { set unit top }
        dict set units $unit 1
        continue
      }
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set next [$output getNet]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
    if {[dict size $seen] > 50000} { error "the fanout cone of [$net getName] is too large to follow" }
  }
  return [lsort [dict keys $units]]
}

# GROUPS
# Registers are equal by construction when they share the data source and
# its polarity, the clock and the reset value. The spare flops are tied and
# counted apart.
set groups {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} continue
  if {[is_spare [$inst getName]]} {
    incr spare_flops
    continue
  }
  set data [data_source $inst]
  if {$data eq ""} continue
  set name [plain_name [$inst getName]]
  set reset [expr {[regexp {\$_[A-Z]+_P[PN]([01])} $name -> value] ? $value : "none"}]
  dict lappend groups [list $data [clock_source $inst] $reset] $inst
}

set report [open [need_env REPORT] w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Replicated registers, $source"
say "Copies have the same data source and polarity, clock and reset value. Loads are"
say "input pins reached through buffers and inverters, without scan data inputs."
say "Units are those whose registers and clock gates lie in the copy's fanout cone."

# The knee and the re-check also take their advance into the pulse that
# counts a corrected pixel, so their copies reach the flow's counters.
set advance_units {
  u_knee {u_flow u_knee}
  u_recheck {u_flow u_recheck}
}

# ADVANCE_REACH widens the list, as pairs of a unit and the units that its
# copy may reach.
if {[info exists ::env(ADVANCE_REACH)] && $::env(ADVANCE_REACH) ne ""} {
  dict for {unit allowed} $::env(ADVANCE_REACH) {
    dict set advance_units $unit $allowed
    say "The advance copy of $unit may reach [join $allowed {, }]."
  }
}

set failures 0
set advance_copies 0
foreach key [lsort [dict keys $groups]] {
  set copies [dict get $groups $key]
  if {[llength $copies] < 2} continue
  lassign $key data clock reset
  set rows {}
  set total 0
  foreach inst $copies {
    set net [[$inst findITerm Q] getNet]
    set count [loads $net]
    incr total $count
    lappend rows [list [plain_name [$inst getName]] [direct_fanout $net] $count \
      [expr {$net eq "NULL" ? {} : [units_reached $net]}]]
  }
  say ""
  say "from [lindex $data 1][expr {[lindex $data 2] ? ", inverted" : ""}], clock $clock: [llength $copies] copies, $total loads as one register"
  say [format "  %-44s %8s %6s  %-20s %s" copy fanout loads units check]
  foreach row [lsort -index 0 $rows] {
    lassign $row name fanout count units
    set pass [expr {$count > 0}]
    if {[regexp {^u_flow\.advance_([a-z0-9_]+)\$} $name -> unit]} {
      incr advance_copies
      set allowed [expr {[dict exists $advance_units u_$unit] ? [dict get $advance_units u_$unit] : "u_$unit"}]
      set pass [expr {$pass && "u_$unit" in $units && [llength [lmap used $units {expr {$used in $allowed ? [continue] : 1}}]] == 0}]
    }
    if {!$pass} { incr failures }
    say [format "  %-44s %8d %6d  %-20s %s" $name $fanout $count [join $units ,] [expr {$pass ? "PASS" : "FAIL"}]]
  }
}

# SINGLE REGISTERS
# The flops outside every group with the most loads, for comparison.
set grouped {}
dict for {key copies} $groups {
  if {[llength $copies] > 1} { foreach inst $copies { dict set grouped $inst 1 } }
}
set singles {}
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]] || [dict exists $grouped $inst]} continue
  if {[is_spare [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  lappend singles [list [plain_name [$inst getName]] [direct_fanout $net] [loads $net]]
}
say ""
say "single registers with the most loads"
say [format "  %-44s %8s %6s" register fanout loads]
foreach row [lrange [lsort -integer -decreasing -index 2 $singles] 0 9] {
  say [format "  %-44s %8d %6d" {*}$row]
}

# Each of the ten advance copies must drive loads of its own unit only.
say ""
say "spare flops set aside: $spare_flops"
if {[used_spares_found $block] > 0} { say "used spare cells counted as ordinary cells: [dict size $used_spares]" }
set pass [expr {$advance_copies == 10}]
if {!$pass} { incr failures }
say "advance copies found: $advance_copies of 10 [expr {$pass ? "PASS" : "FAIL"}]"
close $report
if {$failures} {
  puts "replicated registers: $failures failures"
  exit 1
}
