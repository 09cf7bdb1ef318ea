# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
}

# INPUTS
proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

# LAYOUT
# A gate-level netlist (NETLIST) stands in for the database in some of the
# failure tests.
# The cells' Liberty is the PDK's unless CELL_LIBERTY_DIR names another
# folder, such as the flow platform's, whose copies sign-off reads.
proc read_layout {corner} {
  lassign [dict get $::libraries $corner] cells macro
  set cell_dir [expr {[info exists ::env(CELL_LIBERTY_DIR)] && $::env(CELL_LIBERTY_DIR) ne "" ?
    $::env(CELL_LIBERTY_DIR) : "$::kit/sg13g2_stdcell/lib"}]
  set ::cell_liberty [need_file $cell_dir/$cells.lib]
  read_liberty $::cell_liberty
  read_liberty [need_file $::kit/sg13g2_sram/lib/$macro.lib]
  if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    read_lef $::platform/lef/$::sram.lef
    read_verilog [need_file $::env(NETLIST)]
    link_design mugwort_gl
    return "netlist $::env(NETLIST)"
  }
  set odb [need_file [need_env ODB]]
  read_db $odb
  return "database $odb"
}

# TIMING
# The constraints propagate the clocks once the tree is built, from stage 4
# of the flow on.
proc time_layout {} {
  set odb [need_env ODB]
  if {![regexp {(?:^|/)([0-9])_[^/]*\.odb$} $odb -> stage]} { error "cannot tell the stage of $odb" }
  set ::clock_tree_built [expr {$stage >= 4}]
  read_sdc [need_file [need_env SDC_FUNC_FILE]]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [need_file $::env(SPEF)]
    return "SPEF $::env(SPEF)"
  }
  source $::platform/setRC.tcl
  estimate_parasitics -placement
  return "parasitics estimated from placement"
}

# CELLS AND NETS
proc is_flop {master} { regexp {^sg13g2_s?dfrbpq?_[0-9]+$} $master }
proc is_buffer {master} { regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} $master }
proc is_inverter {master} { regexp {^sg13g2_inv_[0-9]+$} $master }
proc is_clock_gate {master} { regexp {^sg13g2_s?lgcp_[0-9]+$} $master }

proc net_source {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc is_port {object} { string match "*dbBTerm*" $object }

# Database names escape brackets. Timing reports and netlists do not.
proc plain_name {name} { string map {\\ {}} $name }

# SPARE CELLS
# Spare cells are named spare_*. Those that a change has wired into the
# logic are listed in the table that USED_SPARES names, by its spare
# column, and count as ordinary cells. Without the table every spare cell
# is unused.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set file [open [need_file $::env(USED_SPARES)]]
  set header [split [gets $file] \t]
  set column [lsearch -exact $header spare]
  if {$column < 0} { error "no spare column in $::env(USED_SPARES)" }
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} { error "unreadable line in $::env(USED_SPARES): $line" }
    set name [lindex $fields $column]
    if {![string match spare_* $name]} { error "$name in $::env(USED_SPARES) is not a spare cell" }
    dict set used_spares $name 1
  }
  close $file
}

proc is_spare {name} { expr {[string match spare_* $name] && ![dict exists $::used_spares $name]} }

# Every listed cell must be in the layout. Returns how many there are.
proc used_spares_found {block} {
  foreach name [dict keys $::used_spares] {
    if {[$block findInst $name] eq "NULL"} { error "used spare cell $name is not in the layout" }
  }
  return [dict size $::used_spares]
}
