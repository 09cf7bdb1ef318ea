# SURVIVING MUTANTS
# The RTL against a mutated copy of itself on the same inputs, every output
# compared at the falling edge of both clocks. Each copy is made from rtl/
# by a sed edit. A run counts only when it exits 0 with one RESULT line and
# valid output pixels.
SURVIVOR_DIR := $(CHECKS_DIR)/survivors
SURVIVOR_BENCH := tests/survivors/compare_tb.sv
BENCH_INCLUDES := tests/survivors/block_outputs.svh tests/survivors/block_bench.svh
RUN_TABLE := tests/survivors/run_table.py
SURVIVOR_FILES := $(SURVIVOR_BENCH) $(BENCH_INCLUDES) tests/survivors/snapshot_clear.svh \
  tests/survivors/gate_recheck_scan.svh $(RUN_TABLE)
SURVIVOR_JOBS ?= 4
SURVIVOR_TARGETS := check-snapshot-clear-ratio check-snapshot-clear-ratio-fails check-gate-recheck-scan \
  check-gate-recheck-scan-fails

.PHONY: $(SURVIVOR_TARGETS)

$(SURVIVOR_TARGETS): CHECK_THREADS = 1
$(SURVIVOR_TARGETS): SIM_BUILD_THREADS = 1
$(SURVIVOR_TARGETS): $(SURVIVOR_FILES)

RENAME_TOP := -e 's/^module mugwort_gl /module mugwort_gl_mutant /'

# $(1) folder, $(2) RTL file, $(3) sed expressions, $(4) name of the copy.
# The edit must change the file.
define mutant_copy
mkdir -p $(1)
sed $(3) $(2) > $(1)/$(4)
! cmp -s $(2) $(1)/$(4)
endef

# $(1) folder with runs.tsv, $(2) names of its columns, the last two being
# name and plusargs, $(3) simulation without the plusargs, $(4) jobs at a
# time. Each run is a job of its own.
define sim_jobs
rm -rf $(1)/jobs $(1)/logs
mkdir -p $(1)/jobs $(1)/logs
@while IFS=$$'\t' read -r $(2); do \
  echo "$(3) $$plusargs > $(1)/logs/$$name.log 2>&1; echo \$$? > $(1)/logs/$$name.status" > $(1)/jobs/$$name.sh; \
done < $(1)/runs.tsv
@start=$$(date +%s); \
ls $(1)/jobs/*.sh | xargs -P $(4) -n 1 bash; \
echo "$$(ls $(1)/jobs | wc -l) simulations in $$(( $$(date +%s) - start )) s" | tee $(1)/time.txt
endef

# clk_fab phase in ns of the sweep step $step, in eighths of a period of $(1) ns
fab_phase = $$(awk -v fab=$(1) -v step=$$step 'BEGIN { printf "%.3f", fab * step / 8 }')

# $(1) folder with runs.tsv, $(2) mutated files
survivor_runs = $(call sim_jobs,$(1),group required name plusargs,$(call sim_run,survivor_compare_tb) $(SIM_MODELS) \
  $(RTL_FILES) $(2) $(SURVIVOR_BENCH),$(SURVIVOR_JOBS))

# $(1) names of the group's columns, $(2) folder with runs.tsv and logs
survivor_table = python3 $(RUN_TABLE) compare --header '$(1)' $(2)/runs.tsv $(2)/logs $(2)/table.txt

# SNAPSHOT CLEAR AGAINST THE CLOCK RATIO
# Mutant 30: bit 5 of the snapshot clear value of snap_recheck set. Each
# entry of SNAPSHOT_CLOCKS is clk_pix period, clk_fab period and what the
# runs must show: none, some (the control) or any (reported only).
SNAPSHOT_DIR := $(SURVIVOR_DIR)/snapshot_clear
SNAPSHOT_CLOCKS ?= 6.734:16.667:none 6.734:22:any 6.734:25:any 6.734:40:some 8.333:16.667:none 8.333:30:any \
  8.333:40:any
SNAPSHOT_PHASES ?= 0 1 2 3 4 5 6 7
SNAPSHOT_RESETS ?= 41 42 43 44 45
SNAPSHOT_OFFSETS ?= 0.5 2.0 3.5 5.0 6.2
RENAME_FLOW := -e 's/^module mg_flow /module mg_flow_mutant /'
SNAPSHOT_EDIT := $(RENAME_FLOW) \
  -e "/if (snapshot_clear) begin/,/end else/ s/snap_recheck <= 24'd0;/snap_recheck <= 24'd32;/"
SNAPSHOT_TOP_EDIT := $(RENAME_TOP) -e 's/^  mg_flow /  mg_flow_mutant /'
SNAPSHOT_HEADER := clk_pix|clk_fab

# $(1) folder, $(2) clock entries, $(3) clk_fab phases in eighths of its
# period, $(4) reset points, $(5) offsets
define snapshot_list
mkdir -p $(1)
@for clocks in $(2); do \
  IFS=: read -r pix fab required <<< "$$clocks"; \
  group=$$(awk -v pix=$$pix -v fab=$$fab 'BEGIN { printf "%.1f MHz|%.1f MHz", 1000 / pix, 1000 / fab }'); \
  for step in $(3); do \
    phase=$(call fab_phase,$$fab); \
    for after in $(4); do \
      for offset in $(5); do \
        printf '%s\t%s\t%s\t%s\n' "$$group" $$required pix$$pix-fab$$fab-phase$$step-after$$after-offset$$offset \
          "+test=snapshot_clear +pix_period=$$pix +fab_period=$$fab +fab_phase=$$phase +reset_after=$$after +reset_offset=$$offset"; \
      done; \
    done; \
  done; \
done > $(1)/runs.tsv
endef

# $(1) folder, $(2) clock entries, $(3) mg_flow edit, $(4) top edit,
# $(5) phases, resets and offsets if not the whole sweep
define snapshot_sweep
rm -rf $(1)
$(call mutant_copy,$(1)/rtl,rtl/mg_flow.sv,$(3),mg_flow_mutant.sv)
$(call mutant_copy,$(1)/rtl,rtl/mugwort_gl.sv,$(4),mugwort_gl_mutant.sv)
$(call snapshot_list,$(1),$(2),$(or $(word 1,$(5)),$(SNAPSHOT_PHASES)),$(or $(word 2,$(5)),$(SNAPSHOT_RESETS)),$(or $(word 3,$(5)),$(SNAPSHOT_OFFSETS)))
$(call survivor_runs,$(1),$(1)/rtl/mg_flow_mutant.sv $(1)/rtl/mugwort_gl_mutant.sv)
endef

check-snapshot-clear-ratio:
	grep -c "snap_recheck <= 24'd32;" <(sed $(SNAPSHOT_EDIT) rtl/mg_flow.sv) | grep -qx 1
	$(call snapshot_sweep,$(SNAPSHOT_DIR),$(SNAPSHOT_CLOCKS),$(SNAPSHOT_EDIT),$(SNAPSHOT_TOP_EDIT))
	$(call survivor_table,$(SNAPSHOT_HEADER),$(SNAPSHOT_DIR))

# Three bad inputs, each of which must fail the check: a copy without the
# mutant (only renamed) at the control's clocks, a copy whose snapshot
# holds bit 5 in every field at the interface's clocks (one run), and the
# first copy's logs with one RESULT line deleted and nothing required of
# the rest.
SNAPSHOT_BAD := $(SURVIVOR_DIR)/snapshot_clear_bad
SNAPSHOT_EVERY_FIELD := $(RENAME_FLOW) \
  -e 's/^      snap_recheck <= recheck_total;$$/      snap_recheck <= recheck_total | 24'"'"'d32;/'

check-snapshot-clear-ratio-fails:
	$(call snapshot_sweep,$(SNAPSHOT_BAD)/unmutated,$(filter %:some,$(SNAPSHOT_CLOCKS)),$(RENAME_FLOW),$(SNAPSHOT_TOP_EDIT))
	! $(call survivor_table,$(SNAPSHOT_HEADER),$(SNAPSHOT_BAD)/unmutated)
	grep -Eq '^[0-9.]+ MHz +[0-9.]+ MHz +[1-9][0-9]* +0 +some +FAIL$$' $(SNAPSHOT_BAD)/unmutated/table.txt
	grep -c "recheck_total | 24'd32;" <(sed $(SNAPSHOT_EVERY_FIELD) rtl/mg_flow.sv) | grep -qx 1
	$(call snapshot_sweep,$(SNAPSHOT_BAD)/every_field,$(firstword $(filter %:none,$(SNAPSHOT_CLOCKS))),$(SNAPSHOT_EVERY_FIELD),$(SNAPSHOT_TOP_EDIT),0 43 2.0)
	! $(call survivor_table,$(SNAPSHOT_HEADER),$(SNAPSHOT_BAD)/every_field)
	grep -Eq '^[0-9.]+ MHz +[0-9.]+ MHz +1 +1 +none +FAIL$$' $(SNAPSHOT_BAD)/every_field/table.txt
	rm -rf $(SNAPSHOT_BAD)/cut; mkdir -p $(SNAPSHOT_BAD)/cut
	cp -r $(SNAPSHOT_BAD)/unmutated/logs $(SNAPSHOT_BAD)/cut/
	sed 's/\tsome\t/\tany\t/' $(SNAPSHOT_BAD)/unmutated/runs.tsv > $(SNAPSHOT_BAD)/cut/runs.tsv
	first=$$(head -1 $(SNAPSHOT_BAD)/cut/runs.tsv | cut -f3) && \
	sed -i '/^RESULT /d' $(SNAPSHOT_BAD)/cut/logs/$$first.log && \
	! $(call survivor_table,$(SNAPSHOT_HEADER),$(SNAPSHOT_BAD)/cut) && \
	grep -qx "cannot run $$first: 0 RESULT lines, not one" $(SNAPSHOT_BAD)/cut/table.txt
	@echo "the snapshot clear check rejects the unmutated copy, the snapshot wrong in every field and a cut log, as it must"

# RE-CHECK GATE UNDER SCAN ENABLE
# Mutant 7: the re-check's coarse clock gate enable stuck at 1. One field,
# an idle gap of each length in GATE_IDLE, then eight clk_pix cycles with
# scan_en high, where some run must differ (the control), and the same
# with scan_en held low, where none may.
GATE_DIR := $(SURVIVOR_DIR)/gate_recheck_scan
GATE_IDLE ?= $(shell seq 96 119)
GATE_SCAN_CYCLES := 8
GATE_EDIT := $(RENAME_TOP) -e "/u_gate_recheck (/,/);/ s/\.enable      (busy_recheck | decim_valid | load)/.enable      (1'b1)/"
GATE_HEADER := scan_en during the burst

# $(1) folder, $(2) scan_en levels with what they require, as level:required
define gate_list
mkdir -p $(1)
@for entry in $(2); do \
  IFS=: read -r level required <<< "$$entry"; \
  for idle in $(GATE_IDLE); do \
    printf '%s\t%s\t%s\t%s\n' "$$( [ $$level = 1 ] && echo high || echo low )" $$required scan$$level-idle$$idle \
      "+test=gate_recheck_scan +idle=$$idle +scan=$(GATE_SCAN_CYCLES) +scan_level=$$level"; \
  done; \
done > $(1)/runs.tsv
endef

# $(1) folder, $(2) levels, $(3) top edit
define gate_sweep
rm -rf $(1)
$(call mutant_copy,$(1)/rtl,rtl/mugwort_gl.sv,$(3),mugwort_gl_mutant.sv)
$(call gate_list,$(1),$(2))
$(call survivor_runs,$(1),$(1)/rtl/mugwort_gl_mutant.sv)
endef

check-gate-recheck-scan:
	grep -c "\.enable      (1'b1)" <(sed $(GATE_EDIT) rtl/mugwort_gl.sv) | grep -qx 1
	$(call gate_sweep,$(GATE_DIR),1:some 0:none,$(GATE_EDIT))
	$(call survivor_table,$(GATE_HEADER),$(GATE_DIR))

# Three bad inputs, each of which must fail the check: a copy without the
# mutant (only renamed) with the scan_en burst, a copy whose re-check gate
# never opens with scan_en held low, and the first copy's logs with one
# removed and nothing required of the rest.
GATE_BAD := $(SURVIVOR_DIR)/gate_recheck_scan_bad
GATE_CLOSED := $(RENAME_TOP) -e "/u_gate_recheck (/,/);/ s/\.enable      (busy_recheck | decim_valid | load)/.enable      (1'b0)/"

check-gate-recheck-scan-fails:
	$(call gate_sweep,$(GATE_BAD)/unmutated,1:some,$(RENAME_TOP))
	! $(call survivor_table,$(GATE_HEADER),$(GATE_BAD)/unmutated)
	grep -Eq '^high +[1-9][0-9]* +0 +some +FAIL$$' $(GATE_BAD)/unmutated/table.txt
	$(call gate_sweep,$(GATE_BAD)/closed,0:none,$(GATE_CLOSED))
	! $(call survivor_table,$(GATE_HEADER),$(GATE_BAD)/closed)
	grep -Eq '^low +[1-9][0-9]* +[1-9][0-9]* +none +FAIL$$' $(GATE_BAD)/closed/table.txt
	rm -rf $(GATE_BAD)/missing; mkdir -p $(GATE_BAD)/missing
	cp -r $(GATE_BAD)/unmutated/logs $(GATE_BAD)/missing/
	sed 's/\tsome\t/\tany\t/' $(GATE_BAD)/unmutated/runs.tsv > $(GATE_BAD)/missing/runs.tsv
	first=$$(head -1 $(GATE_BAD)/missing/runs.tsv | cut -f3) && \
	rm $(GATE_BAD)/missing/logs/$$first.log && \
	! $(call survivor_table,$(GATE_HEADER),$(GATE_BAD)/missing) && \
	grep -qx "cannot run $$first: no log or exit status" $(GATE_BAD)/missing/table.txt
	@echo "the re-check gate check rejects the unmutated copy, the closed gate and a missing log, as it must"
