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
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $::env(SPEF)
  } else {
    read_spef $::env(SPEF)
  }
}
