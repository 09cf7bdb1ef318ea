set ::env(REPORT) $::env(REPORTS_DIR)/5_1_grt_timing.rpt
source $::env(FLOW_SCRIPTS)/report_timing.tcl
