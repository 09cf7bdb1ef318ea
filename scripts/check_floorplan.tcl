# Holds a placed layout (DEF) and the flow's settings to the floorplan and
# scan targets of the specification. Prints each figure and exits non-zero on
# any miss. Anything that cannot be read stops the script with an error.
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $project/flow/scan_trace.tcl

# SETTINGS
# Plain assignments of the flow's make configuration.
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}
set settings [read_settings $project/flow/config.mk]
proc setting {name} {
  if {![dict exists $::settings $name]} { error "flow/config.mk sets no $name" }
  return [dict get $::settings $name]
}

set limits [open $project/signoff/mugwort_gl_compact.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer]} {
  error "the limits name no routing top_layer"
}

# LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/[setting SRAM].lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set failures 0
proc check {name value target pass} {
  puts [format "%-40s %-22s %-22s %s" $name $value $target [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} { incr ::failures }
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check "core width x height (um)" [format "%.2f x %.2f" $core_width $core_height] "from config" 1
set aspect [expr {$core_width / $core_height}]
set want_aspect [setting CORE_ASPECT]
check "core aspect ratio" [format "%.3f" $aspect] [format "%.3f +- 0.010" $want_aspect] [expr {abs($aspect - $want_aspect) <= 0.01}]

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check "placed cells" $cells "-" 1
# The starting utilization, of the scan netlist before placement adds its
# buffers, is held to CORE_UTILIZATION_TARGET (54%) +- 1% by the make target
# from the floorplan database.
check "utilization placed (cells + macros) / core" [format "%.2f%%" $utilization] "reported" 1

# MACRO COLUMN
source $project/flow/sram_column.tcl
set ::env(SRAM_MASTER) [setting SRAM]
set srams [sram_column]
set orients {MX R0 MX R0 MX}
set pin_halo [setting MACRO_PIN_HALO]
set side_halo [lindex [setting MACRO_PLACE_HALO] 0]
foreach inst $srams orient $orients slot {0 1 2 3 4} {
  set box [$inst getBBox]
  check "S$slot orientation" [$inst getOrient] $orient [expr {[$inst getOrient] eq $orient}]
  check "S$slot west edge to core (um)" [format "%.3f" [um [expr {[$box xMin] - [$core xMin]}]]] "0" \
    [expr {[$box xMin] == [$core xMin]}]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    check "S$slot halo" none "set" 0
    continue
  }
  set sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
  check "S$slot halo l b r t, own frame (um)" [join [lmap side $sides {format %.1f $side}] " "] \
    "pin side $pin_halo, <= 10" [expr {[lindex $sides 1] == $pin_halo && [tcl::mathfunc::max {*}$sides] <= 10}]
}

set boxes [lmap inst $srams {$inst getBBox}]
set channels [list \
  A [expr {[[lindex $boxes 1] yMin] - [[lindex $boxes 0] yMax]}] \
  B [expr {[[lindex $boxes 3] yMin] - [[lindex $boxes 2] yMax]}] \
  C [expr {[$core yMax] - [[lindex $boxes 4] yMax]}]]
foreach {name height} $channels {
  check "channel $name height (um)" [format "%.2f" [um $height]] ">= [setting MIN_CHANNEL]" [expr {[um $height] >= [setting MIN_CHANNEL]}]
}
set heights [dict values $channels]
set spread [um [expr {[tcl::mathfunc::max {*}$heights] - [tcl::mathfunc::min {*}$heights]}]]
check "channel height spread (um)" [format "%.2f" $spread] "<= 0.1" [expr {$spread <= 0.1}]
foreach {lower upper} {1 2 3 4} {
  set gap [um [expr {[[lindex $boxes $upper] yMin] - [[lindex $boxes $lower] yMax]}]]
  check "gap S$lower to S$upper (um)" [format "%.2f" $gap] ">= [setting MACRO_GAP]" [expr {$gap >= [setting MACRO_GAP]}]
}

# PINS
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
    }
  }
  return none
}
set mouth_a [list [[lindex $boxes 0] yMax] [[lindex $boxes 1] yMin]]
set mouth_b [list [[lindex $boxes 2] yMax] [[lindex $boxes 3] yMin]]
set misplaced {}
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [edge_of $bterm]
  dict incr sides $edge
  set want north
  if {[string match vin_* $name]} { set want west }
  if {[string match vout_* $name]} { set want east }
  set ok [expr {$edge eq $want}]
  if {$ok && $want eq "west"} {
    set mouth [expr {[string match vin_y_* $name] ? $mouth_b : $mouth_a}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ok [expr {$y > [lindex $mouth 0] && $y < [lindex $mouth 1]}]
  }
  if {!$ok} { lappend misplaced "$name on $edge" }
}
foreach edge {north east west south none} {
  set count [expr {[dict exists $sides $edge] ? [dict get $sides $edge] : 0}]
  puts [format "  pins on the %s edge: %d" $edge $count]
}
check "pins off their edge or channel mouth" [llength $misplaced] "0" [expr {![llength $misplaced]}]
foreach item [lrange $misplaced 0 9] { puts "  $item" }

# The order along each edge is that of the released pins: those that the
# layout takes as they are (FROZEN_PINS_DEF), or else those whose order
# it keeps (PIN_ORDER_DEF).
source $project/flow/def_pins.tcl
set order_setting [expr {[dict exists $settings FROZEN_PINS_DEF] ? "FROZEN_PINS_DEF" : "PIN_ORDER_DEF"}]
set released_def [string map [list {$(PROJECT_DIR)} $project] [setting $order_setting]]
set released_pins [frozen_pins_read $released_def]
lassign [def_die_size $released_def] released_width released_height
proc along_edge {edge x1 y1 x2 y2} {
  expr {$edge in {north south} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}
}
set old_order {}
set new_order {}
dict for {name pin} $released_pins {
  lassign $pin layer units x1 y1 x2 y2
  set edge [expr {$x1 <= 0 ? "west" : $x2 >= $released_width ? "east" : $y2 >= $released_height ? "north" : "south"}]
  dict lappend old_order $edge [list [along_edge $edge $x1 $y1 $x2 $y2] $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { check "released pin $name" "missing" "present" 0; continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set now [edge_of $bterm]
  dict lappend new_order $now [list [along_edge $now [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name]
}
foreach edge {north east west south} {
  set old [expr {[dict exists $old_order $edge] ? [lmap item [lsort -real -index 0 [dict get $old_order $edge]] {lindex $item 1}] : {}}]
  set new [expr {[dict exists $new_order $edge] ? [lmap item [lsort -real -index 0 [dict get $new_order $edge]] {lindex $item 1}] : {}}]
  check "pin order on the $edge edge" "[llength $new] pins" "[llength $old] in released order" [expr {$old eq $new}]
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set routing_top [setting MAX_ROUTING_LAYER]
check "routing top layer (flow)" $routing_top "$top_layer (limits)" [expr {$routing_top eq $top_layer}]
set above [[[$tech findLayer $top_layer] getUpperLayer] getUpperLayer]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getTopLayer] eq $above} { incr shapes }
      } elseif {[$box getTechLayer] eq $above} {
        incr shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { if {[$box getTechLayer] eq $above} { incr shapes } }
  }
}
check "shapes on [$above getName]" $shapes "0" [expr {$shapes == 0}]

# SCAN CHAINS
# Each chain is traced from scan_in[k] through the scan data pins, past the
# buffers and inverter pairs of repair, to scan_out[k].
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst] && $pin eq "SCD"} { lappend found [list flop $inst] }
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  return $found
}

# Spare flops (flow/spares.tcl) stay out of the chains and are counted
# apart.
set clock_of {}
set flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  dict set clock_of [$inst getName] [clock_port $inst]
  if {[string match spare_* [$inst getName]]} {
    dict set spare_flops [$inst getName] 1
  } else {
    incr flops
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} { check "plain flop [$inst getName]" "not swapped" "scan flop" 0 }
}

set pixel_chains [setting SCAN_CHAINS_PIXEL]
set chain_count [expr {$pixel_chains + 1}]
set listed {}
set file [open $::env(CHAINS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend listed $chain $name
}
close $file

set stitched 0
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $k forks or breaks after [llength $chain] flops, at [$net getName]: [lmap load $loads {lindex $load 0}]"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} { set end $object; break }
    lappend chain [$object getName]
    if {[dict exists $spare_flops [$object getName]]} { check "chain $k holds a spare flop" [$object getName] "none" 0 }
    if {[llength $chain] > $flops} { error "scan chain $k loops" }
    set net [[$object findITerm Q] getNet]
  }
  set clocks [lsort -unique [lmap name $chain {dict get $clock_of $name}]]
  set want [expr {$k < $pixel_chains ? "clk_pix" : "clk_fab"}]
  set last [$block findInst [lindex $chain end]]
  set listed_chain [expr {[dict exists $listed $k] ? [dict get $listed $k] : {}}]
  check "chain $k length" [llength $chain] "[llength $listed_chain] as listed" [expr {$chain eq $listed_chain}]
  check "chain $k clock and end port" "$clocks $end" "$want scan_out\[$k\]" [expr {$clocks eq $want && $end eq "scan_out\[$k\]"}]
  check "chain $k ends off a synchronizer" [lindex $chain end] "no first stage" [expr {![sync_first_stage $last $clock_of]}]
  incr stitched [llength $chain]
}
check "scan flops in chains" "$stitched of $flops" "all" [expr {$stitched == $flops}]
check "spare flops set aside" "[dict size $spare_flops] in no chain" "counted" 1

# The scan enable reaches the flops through a buffer tree within the fanout limit.
proc widest_fanout {net} {
  set widest [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set widest [expr {max($widest, [widest_fanout [[$inst getFirstOutput] getNet]])}]
    }
  }
  return $widest
}
set fanout [widest_fanout [[$block findBTerm scan_en] getNet]]
check "scan_en widest fanout" $fanout "<= 8" [expr {$fanout <= 8}]

if {$failures} {
  puts "check_floorplan: FAIL, $failures figures off target"
  exit 1
}
puts "check_floorplan: all figures on target"
