# SIMULATION
# Gate-level runs of the project's own checks: four states from an all-X
# start, no timing, and the SRAM's functional model. A run exits non-zero
# on $error, $fatal or a failed assertion.
SIM_TOOL := poppy
sim_run = $(SIM_TOOL) sim -nospecify +define+FUNCTIONAL --threads $(CHECK_THREADS) --top $(1)
