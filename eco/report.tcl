# Timing and limits of an ECO database in one mode, on its extraction.
source $::env(ECO_SCRIPTS)/common.tcl
eco_open $::env(ECO_ODB) $::env(ECO_SDC) $::env(ECO_SPEF_DIR)
set report [open $::env(ECO_REPORT) w]
timing_summary $report "$::env(ECO_MODE) mode, [file tail $::env(ECO_ODB)], extracted"
changed_endpoint_hold $report
close $report
