# SNAPSHOT ACROSS A PIXEL RESET
# Three fields, the last two with the same codes, then the counters read
# back to back while rst_pix_n falls at each sweep point. Every read must
# return the snapshot held before the reset or 0, and FIELD_COUNT only 2,
# 3 or 0. A run counts only when it exits 0 with one RESULT line.
RESET_SNAP_DIR := $(CHECKS_DIR)/snapshot_reset
RESET_SNAP_BENCH := tests/snapshot_reset/snapshot_reset_tb.sv
RESET_SNAP_JOBS ?= 4
RESET_SNAP_PHASES ?= 0 1 2 3 4 5 6 7
RESET_SNAP_AFTER ?= $(shell seq 38 54)
RESET_SNAP_OFFSETS ?= 0.5 2.0 3.5 5.0 6.2
RESET_SNAP_PIX := 6.734
RESET_SNAP_FAB := 16.667
RESET_SNAP_TARGETS := check-snapshot-in-reset check-snapshot-in-reset-fails

.PHONY: $(RESET_SNAP_TARGETS)

$(RESET_SNAP_TARGETS): CHECK_THREADS = 1
$(RESET_SNAP_TARGETS): SIM_BUILD_THREADS = 1
$(RESET_SNAP_TARGETS): $(RESET_SNAP_BENCH) $(BENCH_INCLUDES) $(RUN_TABLE)

# $(1) folder
define reset_snap_list
mkdir -p $(1)
@for after in $(RESET_SNAP_AFTER); do \
  for step in $(RESET_SNAP_PHASES); do \
    phase=$(call fab_phase,$(RESET_SNAP_FAB)); \
    for offset in $(RESET_SNAP_OFFSETS); do \
      printf '%s\t%s\t%s\n' "$$after cycles" after$$after-phase$$step-offset$$offset \
        "+pix_period=$(RESET_SNAP_PIX) +fab_period=$(RESET_SNAP_FAB) +fab_phase=$$phase +reset_after=$$after +reset_offset=$$offset"; \
    done; \
  done; \
done > $(1)/runs.tsv
endef

# $(1) folder, $(2) RTL files
define reset_snap_sweep
$(call reset_snap_list,$(1))
$(call sim_jobs,$(1),group name plusargs,$(call sim_run,snapshot_reset_tb) $(SIM_MODELS) $(2) \
  +incdir+tests/survivors $(RESET_SNAP_BENCH),$(RESET_SNAP_JOBS))
endef

# $(1) folder with runs.tsv and logs
reset_snap_table = python3 $(RUN_TABLE) snapshot-reset $(1)/runs.tsv $(1)/logs $(1)/table.txt

# Passes on the design, whose snapshot gate is not held open by the pixel
# reset.
check-snapshot-in-reset:
	$(call reset_snap_sweep,$(RESET_SNAP_DIR)/design,$(RTL_FILES))
	$(call reset_snap_table,$(RESET_SNAP_DIR)/design)

# The twin runs a copy of mg_flow whose snapshot gate takes the test enable
# that the pixel reset holds open, as the design did up to release 4.3.1,
# and must fail with runs outside the rule. The same logs with one RESULT
# line deleted must name that run as one that cannot run.
RESET_SNAP_HELD := $(RESET_SNAP_DIR)/held_open
RESET_SNAP_EDIT := -e "/u_gate_snapshot (/,/);/ s/\.test_enable(snapshot_scan_en),/.test_enable(scan_en),/"

check-snapshot-in-reset-fails:
	rm -rf $(RESET_SNAP_HELD)
	$(call mutant_copy,$(RESET_SNAP_HELD)/rtl,rtl/mg_flow.sv,$(RESET_SNAP_EDIT),mg_flow.sv)
	sed -n '/u_gate_snapshot (/,/);/p' $(RESET_SNAP_HELD)/rtl/mg_flow.sv | grep -q 'test_enable(scan_en),'
	$(call reset_snap_sweep,$(RESET_SNAP_HELD),$(patsubst rtl/mg_flow.sv,$(RESET_SNAP_HELD)/rtl/mg_flow.sv,$(RTL_FILES)))
	! $(call reset_snap_table,$(RESET_SNAP_HELD))
	grep -Eq '^SNAPSHOT IN RESET FAIL: [0-9]+ runs, [1-9][0-9]* with a read outside the rule, 0 that cannot run$$' \
	  $(RESET_SNAP_HELD)/table.txt
	rm -rf $(RESET_SNAP_DIR)/cut; mkdir -p $(RESET_SNAP_DIR)/cut
	cp -r $(RESET_SNAP_HELD)/logs $(RESET_SNAP_HELD)/runs.tsv $(RESET_SNAP_DIR)/cut/
	first=$$(head -1 $(RESET_SNAP_DIR)/cut/runs.tsv | cut -f2) && \
	sed -i '/^RESULT /d' $(RESET_SNAP_DIR)/cut/logs/$$first.log && \
	! $(call reset_snap_table,$(RESET_SNAP_DIR)/cut) > /dev/null && \
	grep -qx "cannot run $$first: 0 RESULT lines, not one" $(RESET_SNAP_DIR)/cut/table.txt
	@echo "the snapshot in reset check fails on the held-open gate and rejects a cut log, as it must"
