source [file dirname [info script]]/layout_common.tcl

set source [read_layout slow]
set parasitics [time_layout]
set period [get_property [get_clocks clk_pix] period]

# STAGES
# The arithmetic stages come from the stage table of the spread check. The
# other stages are named by their start and end points.
proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} { error "$pattern matches no cell" }
    lappend cells {*}$found
  }
  return $cells
}

proc data_pins {patterns} {
  return [get_pins -of_objects [registers $patterns] -filter "direction == input && name == D"]
}

proc clock_pins {patterns} {
  return [get_pins -of_objects [registers $patterns] -filter "direction == input && name == CLK"]
}

proc macro_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet u_line_store.g_slot*.u_sram.u_macro/$pattern]
    if {![llength $found]} { error "macro pins $pattern match nothing" }
    lappend pins {*}$found
  }
  return $pins
}

set stages {}
set file [open [need_file [need_env STAGES]]]
if {[gets $file] ne "unit\tstage\tendpoints"} { error "unexpected header in $::env(STAGES)" }
while {[gets $file line] >= 0} {
  lassign [split $line \t] unit stage patterns
  lappend stages [list $unit $stage {} [list data_pins $patterns]]
}
close $file

set other {
  {mg_line_store "SRAM read into the capture registers" {} {data_pins u_line_store.g_slot*.u_sram.read_data*}}
  {mg_line_store "video address, data and enables into the SRAMs" {clock_pins u_line_store.*} {macro_pins {A_ADDR* A_DIN* A_MEN A_WEN A_REN}}}
  {mg_line_store "BIST ports into the SRAMs" {get_ports bist_*} {macro_pins A_BIST*}}
  {mg_line_store "BIST ports into registers and clock gates" {get_ports bist_*} {data_pins u_line_store.*}}
  {mg_line_store "BIST read-back channel" {} {data_pins {u_line_store.channel_a_q* u_line_store.channel_b_q* u_line_store.channel_c_q*}}}
  {mg_line_store "BIST read-back north register" {} {data_pins u_line_store.bist_data_out*}}
  {mg_line_store "bist_data_out ports" {} {get_ports bist_data_out*}}
  {mg_line_store "other endpoints" {} {data_pins u_line_store.*}}
  {mg_flow "advance copies to their units" {clock_pins u_flow.advance_*} {}}
  {mg_flow "flow control endpoints" {} {data_pins u_flow.*}}
  {ports "video inputs" {get_ports {vin_y_* vin_c_*}} {}}
  {ports "video readies" {} {get_ports {vin_y_ready vin_c_ready}}}
  {ports "video outputs" {} {get_ports vout_*}}
  {ports "AHB-Lite inputs" {get_ports {ahb_* rst_fab_n}} {}}
  {ports "AHB-Lite outputs" {} {get_ports ahb_*}}
  {mg_regs "register bank endpoints" {} {data_pins u_regs.*}}
  {mg_output "output stage endpoints" {} {data_pins u_output.*}}
}
lappend stages {*}$other

# WORST PATHS
# Each stage's worst path, with the endpoints that fail in it, its depth in
# cells, the share of its delay in wires, and the largest fanout on it.
proc path_figures {path} {
  set cells 0
  set wire 0.0
  set fanout 0
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous_arrival}]
    }
    if {[get_property $pin direction] eq "output"} {
      incr cells
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout} { set fanout $loads }
      }
    }
    set previous $name
    set previous_arrival $arrival
  }
  return [list $cells $wire $fanout]
}

set rows {}
foreach entry $stages {
  lassign $entry unit stage from to
  set options {}
  if {$from ne ""} { lappend options -from [eval $from] }
  if {$to ne ""} { lappend options -to [eval $to] }
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set failing [llength $paths]
  set path [lindex [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { error "$unit, $stage: no timed path" }
  lassign [path_figures $path] cells wire fanout
  lappend rows [list $unit $stage [get_property $path slack] $failing $cells $wire $fanout \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# TABLE
set report [open [need_env REPORT] w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Worst setup path of each stage, mode func, slow corner, clk_pix [format %.3f $period] ns, $source, $parasitics, cells $::cell_liberty"
say ""
say [format "%-14s %-48s %8s %7s %6s %7s %7s  %s" unit stage "slack" failing cells "wire" fanout "worst path"]
foreach row $rows {
  lassign $row unit stage slack failing cells wire fanout start end
  say [format "%-14s %-48s %8.3f %7d %6d %7.3f %7d  %s -> %s" $unit $stage $slack $failing $cells $wire $fanout $start $end]
}
close $report
