# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, where the chip's TopMetal2
# grid lands. Nothing is drawn on TopMetal2. The drop inside the block is
# small against the 3% budget (36 mV at 1.2 V). An estimated 50 mW over the
# 2.1 mm2 outside the SRAM column gives 20 mA/mm2, or 0.08 uA for each um
# of rail. A 0.44 um Metal1 rail (about 0.3 ohm/um) fed by stacks at both
# ends of a 75.6 um span drops I R L^2 / 8, under 0.1 mV, and the stack at
# each crossing carries under 7 uA. The straps are pins along their whole
# length, so almost all of the budget is left to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros' supply pins stand upright on Metal4 along their pin edge, so
# horizontal Metal5 straps cross them there and meet the core's TopMetal1.
# Metal5 stays off the standard cells: it runs parallel to the rails, and its
# vias to TopMetal1 would cut the rails beside it off from their stacks.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_pg_pins -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 9.6 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
