foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# ABSTRACT
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# TIMING VIEW
# Each corner's view is written in a session of its own, with that corner's
# libraries alone, because with both loaded the fast view takes the slow
# corner's clock-to-output.
if {[info exists ::env(LIBERTY)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  write_timing_model -library_name mugwort_gl_$::env(CORNER) -cell_name mugwort_gl $::env(LIBERTY)
}
