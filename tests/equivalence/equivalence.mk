# RTL EQUIVALENCE
# The current RTL against release 4.1's merged RTL, every output in every
# cycle, on random traffic with resets, stalls and commits, and on directed
# segments that put each component on the skip boundaries of the knee and
# the re-check.
MITER_BASE ?= 53e5022
MITER_DIR := build/miter
MITER_SEEDS ?= 1 2 3
MITER_CYCLES ?= 200000
MITER_SEGMENTS ?= knee_boundary recheck_boundary headroom_limits excursion_limits skipped_neighbour \
  saturation_limits
MITER_PLANTS ?= tests/equivalence/skip_plants.tsv
MITER_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MITER_BENCH := model/mg_model_pkg.sv tests/equivalence/pipeline_miter_tb.sv

# The older copy is the base's own file list, package included.
MITER_BASE_FILES := $(shell git show $(MITER_BASE):$(DESIGN_FILE) | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
MITER_OLD = $(addprefix $(MITER_DIR)/old/,$(notdir $(MITER_BASE_FILES)))

.PHONY: check-rtl-equivalence check-rtl-equivalence-fails check-rtl-equivalence-hits-fails \
  check-rtl-equivalence-skip-fails check-rtl-equivalence-plants-fails

# Every module and package gets the suffix _old.
$(MITER_DIR)/old/%.sv: FORCE
	mkdir -p $(@D)
	git show $(MITER_BASE):rtl/$*.sv | sed -E 's/\b(mugwort_gl|mg_[a-z0-9_]+)\b/\1_old/g' > $@

# $(1) RTL files under test, $(2) log folder, $(3) seeds, $(4) cycles,
# $(5) the older copy if not the base's, $(6) further plusargs
define equivalence_runs
mkdir -p $(2); status=0; for seed in $(3); do \
  $(call sim_run,pipeline_miter_tb) $(MITER_MODELS) $(1) $(or $(5),$(MITER_OLD)) $(MITER_BENCH) \
    +seed=$$seed +cycles=$(4) $(6) > $(2)/seed_$$seed.log 2>&1 || status=1; \
  grep -h '^MITER\|^MISMATCH' $(2)/seed_$$seed.log | head -4 || tail -5 $(2)/seed_$$seed.log; \
  grep -q '^MITER PASS' $(2)/seed_$$seed.log || status=1; \
done; exit $$status
endef

# $(1) RTL files under test, $(2) log folder, $(3) segments, $(4) further plusargs
define segment_runs
mkdir -p $(2); status=0; for segment in $(3); do \
  $(call sim_run,pipeline_miter_tb) $(MITER_MODELS) $(1) $(MITER_OLD) $(MITER_BENCH) \
    +segment=$$segment +seed=1 $(4) > $(2)/$$segment.log 2>&1 || status=1; \
  grep -h '^MITER\|^MISMATCH\|^MODEL' $(2)/$$segment.log | head -6 || tail -5 $(2)/$$segment.log; \
  grep -q '^MITER PASS' $(2)/$$segment.log || status=1; \
done; exit $$status
endef

check-rtl-equivalence: $(MITER_OLD)
	$(call equivalence_runs,$(RTL_FILES),$(MITER_DIR)/runs,$(MITER_SEEDS),$(MITER_CYCLES))
	$(call segment_runs,$(RTL_FILES),$(MITER_DIR)/segments,$(MITER_SEGMENTS))

# The knee's store pointer resets to no slot in a copy of the RTL, so the
# store is never written. The comparison must fail.
check-rtl-equivalence-fails: $(MITER_OLD)
	mkdir -p $(MITER_DIR)/planted
	cp $(RTL_FILES) $(MITER_DIR)/planted/
	sed -i "s/store_pointer <= DELAY'(1);/store_pointer <= DELAY'(0);/" $(MITER_DIR)/planted/mg_knee.sv
	! cmp -s rtl/mg_knee.sv $(MITER_DIR)/planted/mg_knee.sv
	! ( $(call equivalence_runs,$(addprefix $(MITER_DIR)/planted/,$(notdir $(RTL_FILES))),$(MITER_DIR)/planted_runs,1,20000) )
	@echo "the comparison rejects the planted difference, as it must"

# Luma moved by 300 codes misses the boundaries, luma moved down by 500
# codes keeps the back matrix and the re-check off their saturations, and a
# dropped write of K_R_CR leaves the block on another set than the model.
# Each run must fail on its own check and on nothing else.
check-rtl-equivalence-hits-fails: $(MITER_OLD)
	! ( $(call segment_runs,$(RTL_FILES),$(MITER_DIR)/shifted,knee_boundary,+luma_shift=300) )
	grep -q '^MITER MISSED' $(MITER_DIR)/shifted/knee_boundary.log
	grep -q ' 0 mismatches, 0 model differences' $(MITER_DIR)/shifted/knee_boundary.log
	! ( $(call segment_runs,$(RTL_FILES),$(MITER_DIR)/lowered,saturation_limits,+luma_shift=-500) )
	grep -q '^HITS back matrix Y above 2047 *0$$' $(MITER_DIR)/lowered/saturation_limits.log
	grep -q '^HITS recheck G C-y below -2048, h from 512 *0$$' $(MITER_DIR)/lowered/saturation_limits.log
	grep -q ' 0 mismatches, 0 model differences' $(MITER_DIR)/lowered/saturation_limits.log
	! ( $(call segment_runs,$(RTL_FILES),$(MITER_DIR)/dropped,knee_boundary,+drop_address=030) )
	grep -q ' 0 mismatches, [1-9][0-9]* model differences' $(MITER_DIR)/dropped/knee_boundary.log
	@echo "the segment check rejects missed boundaries and saturations and a set that did not land, as it must"

# Each row of the plant table names a segment, an RTL file, a sed expression
# and what the change does. The expression goes into a copy of the RTL under
# test, and the row passes only if the segment's run then fails on the
# comparison. The table must have rows, and every expression must change
# its file.
# $(1) table, $(2) folder
define plant_runs
rows=0; status=0; \
while IFS=$$'\t' read -r segment file expression description; do \
  case "$$segment" in ''|'#'*) continue ;; esac; \
  rows=$$((rows + 1)); folder=$(2)/$$rows; \
  rm -rf $$folder; mkdir -p $$folder/rtl; cp $(RTL_FILES) $$folder/rtl/; \
  sed -i -e "$$expression" $$folder/$$file || { echo "plant $$rows: sed failed"; status=1; continue; }; \
  if cmp -s $$file $$folder/$$file; then echo "plant $$rows: the expression leaves $$file unchanged"; status=1; continue; fi; \
  if ( $(call segment_runs,$(addprefix $$folder/,$(RTL_FILES)),$$folder,$$segment) ) > $$folder/summary.txt 2>&1; then \
    echo "plant $$rows ($$description): $$segment passes, so it does not see the wrong skip"; status=1; \
  elif grep -q '^MITER segment.* [1-9][0-9]* mismatches, 0 model differences' $$folder/$$segment.log; then \
    echo "plant $$rows ($$description): $$segment fails, as it must"; \
  else \
    echo "plant $$rows ($$description): $$segment did not run to a comparison"; tail -5 $$folder/$$segment.log; status=1; \
  fi; \
done < $(1); \
if [ $$rows -eq 0 ]; then echo "$(1) has no rows"; status=1; fi; \
exit $$status
endef

check-rtl-equivalence-skip-fails: $(MITER_OLD)
	$(call plant_runs,$(MITER_PLANTS),$(MITER_DIR)/plants)

# The plant check must reject a table without rows, an expression that
# misses its file and a plant that adds only a comment, which every
# segment passes.
check-rtl-equivalence-plants-fails: $(MITER_OLD)
	mkdir -p $(MITER_DIR)/doctored
	head -1 $(MITER_PLANTS) > $(MITER_DIR)/doctored/empty.tsv
	printf 'knee_boundary\trtl/mg_knee.sv\ts/no such line/x/\tmisses its file\n' > $(MITER_DIR)/doctored/unchanged.tsv
	printf 'knee_boundary\trtl/mg_knee.sv\t$$a // end of the unit\tcomment only\n' > $(MITER_DIR)/doctored/comment.tsv
	! ( $(call plant_runs,$(MITER_DIR)/doctored/empty.tsv,$(MITER_DIR)/doctored/empty) )
	! ( $(call plant_runs,$(MITER_DIR)/doctored/unchanged.tsv,$(MITER_DIR)/doctored/unchanged) )
	! ( $(call plant_runs,$(MITER_DIR)/doctored/comment.tsv,$(MITER_DIR)/doctored/comment) ) > $(MITER_DIR)/doctored/comment.txt
	grep -q 'passes, so it does not see the wrong skip' $(MITER_DIR)/doctored/comment.txt
	@echo "the plant check rejects an empty table, a missed expression and a plant without effect, as it must"
