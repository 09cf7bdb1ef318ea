# ROUTER SETTINGS
# Stored in the design at the floorplan and kept by every later step.
# Timing-driven placement and setup repair give the slack beyond the
# target to area and power: with it the block drew 34.05 mW against
# 34.60 mW without, setup still +0.46 ns at sign-off.
set_opt_config -spend_slack 1
# With a price on power, repairs weigh it against area, and placement lines
# registers up for their clock. On two pairs of otherwise equal 148.5 MHz
# trials the workload power fell by 0.23 and 0.74 mW, most of it in the
# clock buffers.
set_opt_config -area_per_power 1
