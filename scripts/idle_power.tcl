source [file dirname [info script]]/layout_common.tcl

set source [read_layout typ]
set parasitics [time_layout]
set block [ord::get_db_block]
set ratio_limit [need_env IDLE_RATIO_LIMIT]
set gated_limit [need_env GATED_SHARE_LIMIT]

# DUMP PERIOD
# The idle bench (locked) runs clk_pix at 120 MHz. The power tool gives the
# clock trees up to the gates the SDC's period and every pin behind a gate
# the toggles of the dump over its time span, so clk_pix is set to the
# dumps' own cycle, which both dumps must share within 1%. Idle and work
# power then scale alike with the clock, but for the leakage (0.012 mW),
# so their ratio holds at the grade's period.
proc dump_cycle_ns {dump cycles} {
  set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
  set file [open $dump]
  set scale ""
  set first ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\$timescale\s+([0-9]+)\s*([munpf]?s)\s+\$end} $line -> number unit]} {
      set scale [expr {$number * [dict get $units $unit]}]
    } elseif {[regexp {^#([0-9]+)$} $line -> first]} {
      break
    }
  }
  if {$scale eq "" || $first eq ""} { error "no timescale or no time in $dump" }
  seek $file 0 end
  set size [tell $file]
  set last ""
  for {set chunk 65536} {$last eq ""} {set chunk [expr {$chunk * 16}]} {
    seek $file [expr {max(0, $size - $chunk)}]
    set times [regexp -all -inline -line {^#([0-9]+)$} [read $file]]
    if {[llength $times]} { set last [lindex $times end] }
    if {$chunk >= $size} break
  }
  close $file
  if {$last eq ""} { error "no time at the end of $dump" }
  return [expr {($last - $first) * $scale / $cycles}]
}

set period [get_property [get_clocks clk_pix] period]
set cycle_ns {}
foreach window {work idle} {
  set upper [string toupper $window]
  dict set cycle_ns $window [dump_cycle_ns [need_file [need_env ${upper}_VCD]] [need_env ${upper}_CYCLES]]
}
set dump_period [dict get $cycle_ns work]
if {abs([dict get $cycle_ns idle] - $dump_period) > 0.01 * $dump_period} {
  error [format "the work dump runs %.3f ns a cycle, the idle dump %.3f ns" $dump_period [dict get $cycle_ns idle]]
}
if {abs($dump_period - $period) > 0.01 * $period} {
  create_clock -name clk_pix -period $dump_period [get_ports clk_pix]
  if {$::clock_tree_built} { set_propagated_clock [get_clocks clk_pix] }
}

set report [open [need_env REPORT] w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Idle power and clock gating, $source, typical corner, $parasitics"
say [format "clk_pix %.3f ns in the SDC, %.3f ns a cycle in the work dump and %.3f ns in the idle dump, timed at %.3f ns" \
  $period [dict get $cycle_ns work] [dict get $cycle_ns idle] [get_property [get_clocks clk_pix] period]]

# GATED FLOPS
proc clock_path {inst} {
  set iterm [$inst findITerm CLK]
  set gates 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_source [$iterm getNet]]
    if {$driver eq ""} { error "the clock of [$inst getName] has no driver" }
    if {[is_port $driver]} { return [list [$driver getName] $gates] }
    set master [[[$driver getInst] getMaster] getName]
    if {[is_clock_gate $master]} {
      incr gates
      set iterm [[$driver getInst] findITerm CLK]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      error "the clock of [$inst getName] passes $master [[$driver getInst] getName]"
    }
  }
  error "the clock of [$inst getName] is deeper than 64 cells"
}

# The spare flops are counted apart. Each sits behind its module's own
# gate, which stays shut, so they would only lift the share.
set flops {}
set gated {}
set spare_flops 0
set spare_gated 0
set spares {}
foreach inst [$block getInsts] {
  if {[is_spare [$inst getName]]} { lappend spares [$inst getName] }
  if {![is_flop [[$inst getMaster] getName]]} continue
  lassign [clock_path $inst] port gates
  if {[is_spare [$inst getName]]} {
    incr spare_flops
    if {$gates > 0} { incr spare_gated }
    continue
  }
  dict incr flops $port
  if {$gates > 0} { dict incr gated $port }
}
set all_flops 0
set all_gated 0
say ""
say [format "%-10s %8s %8s %8s" clock flops gated share]
foreach port [lsort [dict keys $flops]] {
  set count [dict get $flops $port]
  set behind [expr {[dict exists $gated $port] ? [dict get $gated $port] : 0}]
  say [format "%-10s %8d %8d %7.1f%%" $port $count $behind [expr {100.0 * $behind / $count}]]
  incr all_flops $count
  incr all_gated $behind
}
if {$all_flops == 0} { error "no flops found" }
set share [expr {double($all_gated) / $all_flops}]
say [format "%-10s %8d %8d %7.1f%%" all $all_flops $all_gated [expr {100.0 * $share}]]
say [format "%-10s %8d %8d   set aside, behind their modules' gates" spare $spare_flops $spare_gated]
if {[used_spares_found $block] > 0} { say "used spare cells counted as ordinary cells: [dict size $used_spares]" }

# POWER BY WINDOW
# The SRAM macros are left out, because the limit is on standard cells.
set scope [need_env VCD_SCOPE]
set power {}
foreach window {work idle} {
  set dump [need_file [need_env [string toupper $window]_VCD]]
  read_vcd -scope $scope $dump
  sta::with_output_to_variable text { report_activity_annotation }
  if {![regexp -line {^unannotated\s+([0-9]+)} $text -> unannotated]} { error "no annotation summary after reading $dump" }
  if {$unannotated != 0} { error "$unannotated pins have no activity from $dump" }
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} { error "unexpected power summary: $values" }
  lassign [lrange $values 0 3] internal switching leakage total
  lassign [lrange $values 16 19] macro_internal macro_switching macro_leakage macro_total
  set pad_total [lindex $values 23]
  set spare_total 0.0
  foreach name $spares {
    set spare_total [expr {$spare_total + [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
  }
  dict set power $window [list \
    [expr {$internal - $macro_internal}] [expr {$switching - $macro_switching}] \
    [expr {$leakage - $macro_leakage}] [expr {$total - $macro_total - $pad_total}] $macro_total $spare_total]
}

# RATIO
say ""
# The spare cells are a part of the cells' figure, shown apart. Their
# share is what their own pins draw; the clock buffers that reach their
# gates are counted with the clock tree.
say [format "%-8s %12s %12s %12s %12s %12s %12s" window "internal mW" "switching mW" "leakage mW" "cells mW" "SRAMs mW" "spares mW"]
foreach window {work idle} {
  say [format "%-8s %12.4f %12.4f %12.4f %12.4f %12.4f %12.4f" $window {*}[lmap value [dict get $power $window] {expr {$value * 1e3}}]]
}
say "spare cells [llength $spares]"

set work [lindex [dict get $power work] 3]
set idle [lindex [dict get $power idle] 3]
if {$work <= 0} { error "no standard-cell power in the work window" }
set ratio [expr {$idle / $work}]
set failures 0
say ""
set pass [expr {$ratio <= $ratio_limit}]
if {!$pass} { incr failures }
say [format "idle / work, standard cells   %6.2f%%   limit %.0f%%   %s" [expr {100.0 * $ratio}] [expr {100.0 * $ratio_limit}] [expr {$pass ? "PASS" : "FAIL"}]]
set pass [expr {$share >= $gated_limit}]
if {!$pass} { incr failures }
say [format "flops behind clock gates      %6.2f%%   limit %.0f%%   %s" [expr {100.0 * $share}] [expr {100.0 * $gated_limit}] [expr {$pass ? "PASS" : "FAIL"}]]
set pass [expr {$spare_gated == $spare_flops}]
if {!$pass} { incr failures }
say [format "spare flops behind their gates  %d of %d            %s" $spare_gated $spare_flops [expr {$pass ? "PASS" : "FAIL"}]]
close $report
if {$failures} { exit 1 }
