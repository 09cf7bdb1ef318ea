# PATCHED TESTBENCHES
ECO_TESTS := $(ECO_SRC)/tests
ECO_TEST_PATCHES := eco/checks_tests.patch

$(ECO_TESTS)/patched: $(ECO_TEST_PATCHES) $(wildcard tests/*/*)
	rm -rf $(ECO_TESTS)
	mkdir -p $(ECO_TESTS)
	cp -r tests/. $(ECO_TESTS)/
	for patch in $(ECO_TEST_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# INPUTS
# No ECO result is a prerequisite, so that a check never starts a rebuild of
# the ECO, or of release 1.0's flow below it. A missing result stops the
# check instead.
ECO_CHECK_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.def \
  $(ECO_RESULTS)/6_final.gds $(ECO_CHAINS) $(ECO_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ORFS_RESULTS)/3_place.odb

define eco_check_inputs
@missing=; for file in $(ECO_CHECK_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
  [ -z "$$missing" ] || { echo "ECO results missing, made by make eco-final:$$missing"; exit 1; }
endef

# The ECO was placed by release 1.0's flow, so utilization is held to the
# outline on release 1.0's placed database. The ECO's final database takes
# the place of release 1.0's in the table.
ECO_UTILIZATION_ODBS = $(foreach stage,2_floorplan 3_place 4_cts 5_route,$(ORFS_RESULTS)/$(stage).odb) \
  $(ECO_RESULTS)/6_final.odb

# The clip flags are decoded from the output unit's advance and counted in
# the flow unit, as the corrected-pixel pulses of the knee and the re-check
# are, so the output unit's copy may reach the flow unit as well.
ECO_ADVANCE_REACH := u_output {u_flow u_output}

# The checks of scripts/checks.mk and scripts/seams.mk run in a make of
# their own, with every input pointed at the ECO.
ECO_CHECKS_DIR ?= $(ECO_BUILD)/checks
ECO_CHECKS = $(MAKE) --no-print-directory CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_TESTS=$(ECO_TESTS) \
  LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef \
  LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_GDS=$(ECO_RESULTS)/6_final.gds \
  SCAN_CHAINS=$(ECO_CHAINS) RESET_NETLIST=$(ECO_NETLIST) ADVANCE_REACH='$(ECO_ADVANCE_REACH)' \
  UTILIZATION_ODBS='$(ECO_UTILIZATION_ODBS)' PLACED_ODB=$(ORFS_RESULTS)/3_place.odb \
  SEAM_GDS=$(ECO_FINAL_GDS) SEAM_DEF=$(ECO_FINAL_DEF) SEAMS_DIR=$(ECO_CHECKS_DIR)/seams

# TARGETS
# eco-checks and eco-checks-fail run all of them, eco-check-scan and the
# like one.
ECO_CHECK_TARGETS := $(addprefix eco-,$(CHECKS) $(addsuffix -fails,$(CHECKS)))
.PHONY: eco-checks eco-checks-fail $(ECO_CHECK_TARGETS)

eco-checks: $(ECO_TESTS)/patched
	$(eco_check_inputs)
	$(ECO_CHECKS) checks

eco-checks-fail: $(ECO_TESTS)/patched
	$(eco_check_inputs)
	$(ECO_CHECKS) checks-fail

$(ECO_CHECK_TARGETS): $(ECO_TESTS)/patched
	$(eco_check_inputs)
	$(ECO_CHECKS) $(@:eco-%=%)
