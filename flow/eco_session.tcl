# SESSION OF RELEASE 4.2'S ECO STAGES
# Sourced by lib014/timing_eco.tcl and lib014/power_recovery.tcl: the cell
# and SRAM Liberty of the PDK's revision 0.1.4 at the slow and fast
# corners, the start database and its extraction, one timing scene for
# each mode and corner, the flow's ECO helpers, and the slack queries that
# both stages use.
foreach lib [concat $::env(ECO_LIBS_SLOW) $::env(ECO_LIBS_FAST)] { read_liberty $lib }
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_spef -name slow $::env(ECO_SPEF_SLOW)
read_spef -name fast $::env(ECO_SPEF_FAST)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ECO_TOOL_TCL)]} { source $::env(ECO_TOOL_TCL) }

set scenes {}
foreach {mode sdcs} [list func $::env(ECO_SDC_FUNC) shift $::env(ECO_SDC_SHIFT)] {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set libs [expr {$corner eq "slow" ? $::env(ECO_LIBS_SLOW) : $::env(ECO_LIBS_FAST)}]
    set_mode $scene
    define_scene $scene -mode $scene -liberty $libs -spef $corner
    foreach sdc $sdcs { read_sdc -mode $scene $sdc }
    lappend scenes $scene
  }
}
set_mode func_slow

set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/eco_route.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl

# Nets that the start's extraction shows with a pin cut off from the
# driver (ECO_OPEN_NETS, one name a line) are routed again with the
# stage's own nets. The second ECO round of a release 4.3 trial left a
# spare tie net open at one input, which the stages before sign-off did
# not see.
proc open_nets {} {
  set nets {}
  set handle [open $::env(ECO_OPEN_NETS)]
  foreach name [split [read $handle] "\n"] {
    if {$name eq ""} continue
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "open net $name is not in the design" }
    dict set nets $name $net
  }
  close $handle
  return $nets
}

# Worst setup and hold slack of every scene.
proc slacks {} {
  set result {}
  foreach scene $::scenes {
    dict set result $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $result
}

# Worst slack of the paths that match the arguments in a scene, over every
# path group, or an empty string if there are none.
proc path_slack {scene kind args} {
  if {[catch {find_timing_paths -scenes $scene -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1} paths]} {
    return ""
  }
  if {![llength $paths]} { return "" }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
