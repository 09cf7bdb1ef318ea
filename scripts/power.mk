POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_INSTANCES = $(POWER_SIGNOFF)/power/instances.tsv
POWER_BREAKDOWN ?= build/power/$(notdir $(POWER_SIGNOFF)).txt
# The sums are compared with the report's power_mw. POWER_REPORT= leaves
# the comparison out while the sign-off run is still going.
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_CHECK_DIR := build/power/fails

.PHONY: power-breakdown power-breakdown-fails

power_breakdown = python3 scripts/power_breakdown.py $(1) $(FINAL_DEF) $(POWER_REPORT) \
  --lef $(CELLS_LEF) --lef $(SRAM_LEF) --stages scripts/arithmetic_stages.tsv

# POWER BY UNIT, STAGE AND CLASS
# Sign-off's instance power of POWER_SIGNOFF on the layout of FINAL_DEF.
# Both must come from the same layout, because every instance must be a
# component of the DEF and the other way round.
power-breakdown:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	$(call power_breakdown,$(POWER_INSTANCES)) > $(POWER_BREAKDOWN).partial \
	  || { rm -f $(POWER_BREAKDOWN).partial; exit 1; }
	mv $(POWER_BREAKDOWN).partial $(POWER_BREAKDOWN)
	cat $(POWER_BREAKDOWN)

# A row cut to five columns and an instance that the DEF lacks must each be
# refused with its own message.
power-breakdown-fails:
	mkdir -p $(POWER_CHECK_DIR)
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$2 == "sg13g2_nand2_1" { NF = 5; done = 1 } 1' \
	  $(POWER_INSTANCES) > $(POWER_CHECK_DIR)/short_row.tsv
	! cmp -s $(POWER_INSTANCES) $(POWER_CHECK_DIR)/short_row.tsv
	! $(call power_breakdown,$(POWER_CHECK_DIR)/short_row.tsv) > $(POWER_CHECK_DIR)/short_row.log 2>&1
	grep -q 'short_row.tsv line [0-9]*: 5 columns where 6 are expected' $(POWER_CHECK_DIR)/short_row.log \
	  || { cat $(POWER_CHECK_DIR)/short_row.log; exit 1; }
	awk -F'\t' 'BEGIN { OFS = "\t" } !done && $$2 == "sg13g2_nand2_1" { $$1 = $$1 "_absent"; done = 1 } 1' \
	  $(POWER_INSTANCES) > $(POWER_CHECK_DIR)/stranger.tsv
	! cmp -s $(POWER_INSTANCES) $(POWER_CHECK_DIR)/stranger.tsv
	! $(call power_breakdown,$(POWER_CHECK_DIR)/stranger.tsv) > $(POWER_CHECK_DIR)/stranger.log 2>&1
	grep -q 'instance .*_absent of .* is not a component of' $(POWER_CHECK_DIR)/stranger.log \
	  || { cat $(POWER_CHECK_DIR)/stranger.log; exit 1; }
	@echo "power_breakdown refuses the short row and the instance missing from the DEF, as it must"
