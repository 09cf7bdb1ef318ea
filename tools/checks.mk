# SIMULATION
# Gate-level runs of the project's own checks: four states from an all-X
# start, no timing, and the SRAM's functional model. A run exits non-zero
# on $error, $fatal or a failed assertion.
SIM_TOOL := poppy
# SIM_BUILD_THREADS, where a check sets it, also holds the build and the
# dump writer, which otherwise take threads of their own.
sim_run = $(SIM_TOOL) sim -nospecify +define+FUNCTIONAL --threads $(CHECK_THREADS) \
  $(if $(SIM_BUILD_THREADS),--build-threads $(SIM_BUILD_THREADS)) --top $(1)
