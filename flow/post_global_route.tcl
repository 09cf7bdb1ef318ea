# HOLD OF FUNCTIONAL ENDPOINTS
# The stage's timing repair padded every endpoint to the scan links'
# margin. The functional endpoints get theirs here, ahead of the limits
# and the incremental route below.
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
functional_hold_repair

# LIMITS AFTER TIMING REPAIR
# The stage's setup repair runs after its repair of slew and capacitance and
# can leave a new buffer over its capacitance limit, so the limits are
# repaired again with the same margins and the moved cells routed again.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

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
