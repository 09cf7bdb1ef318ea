# ROUTER SETTINGS
# Stored in the design at the floorplan and kept by every later step.
# Timing-driven placement and setup repair give the slack beyond the
# target to area and power: with it the block drew 34.05 mW against
# 34.60 mW without, setup still +0.46 ns at sign-off.
set_opt_config -spend_slack 1
