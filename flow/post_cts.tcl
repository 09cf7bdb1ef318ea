# SPARE CELLS
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
puts "spare cells kept from the repairs: [hold_spare_cells]"

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_FILE)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/sram_clocks.tcl
set sram_clocks [delay_sram_clocks $::env(SRAM_MACRO_CLOCK_LATE) $::env(SRAM_CAPTURE_CLOCK_LATE)]
repair_timing_helper
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
functional_hold_repair
detailed_placement
estimate_parasitics -placement

set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clocks.rpt
source $::env(FLOW_SCRIPTS)/report_clocks.tcl
