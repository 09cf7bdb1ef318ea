# The including makefile keeps its own default goal.
seams_default_goal := $(.DEFAULT_GOAL)

# BACK-TO-BACK SRAM SEAMS
# Sign-off reads the SRAMs as black boxes, so nothing of theirs meets the
# deck there. Each seam of the final GDS is clipped with both macros' edges
# and run through the kit's DRC deck, and a marker at the seam fails.
SEAMS_DIR ?= build/checks/seams
SEAM_GDS ?= $(FINAL_GDS)
SEAM_DEF ?= $(FINAL_DEF)
SEAM_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist

# S1/S2 and S3/S4
SEAM_COUNT := 2

SEAM_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
SEAM_THREADS ?= $(or $(CHECK_THREADS),3)

# $(1) GDS, $(2) DEF, $(3) seams, $(4) folder
seam_check = $(PYTHON_EXE) scripts/check_seams.py --gds $(1) --def $(2) --macro $(SEAM_MACRO) --seams $(3) \
  --deck $(SEAM_DECK) --out $(4) --threads $(SEAM_THREADS)

# $(1) gap in um, $(2) name
define seam_pair
mkdir -p $(SEAMS_DIR)
$(PYTHON_EXE) scripts/seam_pair.py --macro-gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SEAM_MACRO).gds \
  --macro $(SEAM_MACRO) --gap $(1) --gds $(SEAMS_DIR)/$(2).gds --def $(SEAMS_DIR)/$(2).def
endef

.PHONY: check-seams check-seams-fails check-seams-pair

check-seams:
	$(call seam_check,$(SEAM_GDS),$(SEAM_DEF),$(SEAM_COUNT),$(SEAMS_DIR))

# The kit's deck marks nothing across a seam of 2 um. Below 0.62 um it
# marks NW.b, because it takes the NWells of both macros as one net. The
# bad input is a pair 0.5 um apart, in the orientations of the column.
SEAM_BAD_GAP := 0.5
SEAM_BAD_RULE := NW.b

check-seams-fails:
	$(call seam_pair,$(SEAM_BAD_GAP),pair_bad)
	! $(call seam_check,$(SEAMS_DIR)/pair_bad.gds,$(SEAMS_DIR)/pair_bad.def,1,$(SEAMS_DIR)/pair_bad) \
	  > $(SEAMS_DIR)/pair_bad.log 2>&1
	tail -6 $(SEAMS_DIR)/pair_bad.log
	grep -q '^  in the zone: .*\b$(subst .,\.,$(SEAM_BAD_RULE)) [0-9][0-9]* .*FAIL$$' $(SEAMS_DIR)/pair_bad.log
	@echo "the seam check rejects the pair $(SEAM_BAD_GAP) um apart, as it must"

# The same pair at the floorplan's gap must pass.
SEAM_PAIR_GAP ?= 6

check-seams-pair:
	$(call seam_pair,$(SEAM_PAIR_GAP),pair)
	$(call seam_check,$(SEAMS_DIR)/pair.gds,$(SEAMS_DIR)/pair.def,1,$(SEAMS_DIR)/pair)

.DEFAULT_GOAL := $(seams_default_goal)
