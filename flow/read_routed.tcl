# LIBRARIES
# CORNERS names the session's corners, and LIBERTY_<CORNER> their libraries.
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set variable LIBERTY_[string toupper $corner]
  if {![info exists ::env($variable)]} { error "$variable is not set" }
  foreach lib $::env($variable) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# LAYOUT
# The router's own database is read where the tool can, and the routed DEF
# with the LEFs elsewhere.
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF)
}

# PARASITICS
# SPEF_<CORNER> names a corner's own parasitics, and SPEF serves a corner
# without one.
foreach corner $corners {
  set variable SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($variable)] ? $::env($variable) : $::env(SPEF)}]
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
