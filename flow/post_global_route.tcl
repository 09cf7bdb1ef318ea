# ANTENNAS
# Diodes go in on the global routes with a 30% margin below the allowed
# ratios, because the detailed routes come out longer than their guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
estimate_parasitics -global_routing

# REPORTS
set ::env(REPORT) $::env(REPORTS_DIR)/5_1_grt_timing.rpt
source $::env(FLOW_SCRIPTS)/report_timing.tcl
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/5_1_grt_clocks.rpt
source $::env(FLOW_SCRIPTS)/report_clocks.tcl
