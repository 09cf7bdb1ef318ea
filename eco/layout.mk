# RELEASE 4.0 INPUTS
# Release 4.1 starts from release 4.0's finished flow folder. Its files are
# read here and never made, so that another folder (RELEASE40_FLOW=...)
# can stand in for the head's build without starting a rebuild of it. With
# the default folder the head's final DEF rule builds release 4.0 first.
RELEASE40_FLOW ?= $(FLOW_DIR)
RELEASE40_RESULTS = $(CURDIR)/$(RELEASE40_FLOW)/results/ihp-sg13g2/$(TOP)/base
RELEASE40_ODB = $(RELEASE40_RESULTS)/6_final.odb
RELEASE40_DEF = $(RELEASE40_FLOW)/final.def
RELEASE40_GDS = $(RELEASE40_FLOW)/final.gds
RELEASE40_CHAINS = $(RELEASE40_RESULTS)/scan_chains.tsv
RELEASE40_HANDOFF ?= $(RELEASE40_FLOW)/handoff

# The final report writes the database with the DEF, so it has no rule of
# its own.
$(RELEASE40_ODB) $(RELEASE40_CHAINS): $(RELEASE40_DEF)

# The sub-makes of release 4.1's views and checks set SDC_FUNC and
# SDC_SHIFT to the constraints with the change's own, which release 4.0's
# rules read too. They run with RELEASE40_FIXED=1 and take release 4.0's
# results as they stand, or the newer constraints would rebuild release 4.0
# from synthesis with them.
ifeq ($(RELEASE40_FIXED),1)
RELEASE40_INPUTS :=
else
RELEASE40_INPUTS = $(RELEASE40_ODB) $(RELEASE40_DEF) $(RELEASE40_CHAINS)
endif

# ECO STAGE
# eco/legalize.tcl rewires release 4.0's spare cells in the metal and via
# layers of the routed database. Its result enters a work folder of the
# stock flow as the fill stage, as the head's ECO result does.
RELEASE41_FLOW := build/eco/flow
RELEASE41_RESULTS = $(CURDIR)/$(RELEASE41_FLOW)/results/ihp-sg13g2/$(TOP)/base
RELEASE41_STAGE := $(RELEASE41_FLOW)/legalize
RELEASE41_SDC_FUNC := constraints/$(TOP)_func.sdc
ECO_SDC := constraints/$(TOP)_legalize.sdc
RELEASE41_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(RELEASE41_FLOW) \
  NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(RELEASE40_RESULTS)/1_2_yosys.v $(ORFS_TOOL_ARGS)

# The ECO times the slow corner with the Liberty of the layout stages
# (flow/config.mk) and writes the table of the spare cells that it uses.
RELEASE41_ECO_LIBERTY := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RELEASE41_ECO_ENV = ECO_START_ODB=$(RELEASE40_ODB) ECO_OUT_ODB=$(CURDIR)/$(RELEASE41_STAGE)/legalize.odb \
  ECO_REPORT=$(CURDIR)/$(RELEASE41_STAGE)/legalize.rpt ECO_DIR=$(CURDIR)/$(RELEASE41_STAGE) \
  ECO_DRC_REPORT=$(CURDIR)/$(RELEASE41_STAGE)/legalize_drc.rpt ECO_LIBERTY="$(RELEASE41_ECO_LIBERTY)" \
  SDC_FUNC_FILE=$(CURDIR)/$(RELEASE41_SDC_FUNC) ECO_SDC_FILE=$(CURDIR)/$(ECO_SDC) \
  ECO_SPARE_LIST=$(CURDIR)/$(RELEASE41_STAGE)/spares_used.tsv \
  SCAN_CHAINS_IN=$(RELEASE40_CHAINS) SCAN_CHAINS_OUT=$(CURDIR)/$(RELEASE41_STAGE)/scan_chains.tsv \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FASTROUTE_TCL=$(CURDIR)/flow/fastroute.tcl FLOW_SCRIPTS=$(CURDIR)/flow \
  $(LEGALIZE_TOOL_ENV)

.PHONY: eco-layout eco-final
eco-layout: $(RELEASE41_RESULTS)/6_1_fill.odb

# The final report reads the functional constraints with the change's own.
$(RELEASE41_RESULTS)/6_1_fill.odb: $(RELEASE40_INPUTS) eco/legalize.tcl \
    $(ECO_SDC) $(RELEASE41_SDC_FUNC) $(LEGALIZE_TOOL_FILES)
	rm -rf $(RELEASE41_STAGE) $(RELEASE41_RESULTS)
	mkdir -p $(RELEASE41_STAGE) $(RELEASE41_RESULTS)
	$(RELEASE41_ECO_ENV) $(PNR_RUN) eco/legalize.tcl > $(RELEASE41_STAGE)/legalize.log 2>&1 \
	  || { tail -20 $(RELEASE41_STAGE)/legalize.log; exit 1; }
	test -s $(RELEASE41_STAGE)/legalize.odb || { echo "no database from eco/legalize.tcl"; exit 1; }
	test -s $(RELEASE41_STAGE)/scan_chains.tsv || { echo "no scan chains from eco/legalize.tcl"; exit 1; }
	test -s $(RELEASE41_STAGE)/spares_used.tsv || { echo "no table of used spare cells from eco/legalize.tcl"; exit 1; }
	cat $(RELEASE41_STAGE)/legalize.rpt
	cp $(RELEASE41_STAGE)/scan_chains.tsv $(RELEASE41_STAGE)/spares_used.tsv $(RELEASE41_RESULTS)/
	cp $(RELEASE40_RESULTS)/spares.tsv $(RELEASE41_RESULTS)/spares.tsv
	cat $(RELEASE41_SDC_FUNC) $(ECO_SDC) > $(RELEASE41_RESULTS)/6_1_fill.sdc
	cp $(RELEASE41_STAGE)/legalize.odb $@

# FINAL DATABASE AND GDS
RELEASE41_DEF := $(RELEASE41_FLOW)/final.def
RELEASE41_GDS := $(RELEASE41_FLOW)/final.gds

eco-final: $(RELEASE41_DEF) $(RELEASE41_GDS)

$(RELEASE41_RESULTS)/6_final.def: $(RELEASE41_RESULTS)/6_1_fill.odb
	$(RELEASE41_ORFS) do-6_report
	cp $(RELEASE41_RESULTS)/6_1_fill.sdc $(RELEASE41_RESULTS)/6_final.sdc

$(RELEASE41_RESULTS)/6_final.gds: $(RELEASE41_RESULTS)/6_final.def
	$(RELEASE41_ORFS) do-gds

$(RELEASE41_DEF): $(RELEASE41_RESULTS)/6_final.def
	cp $< $@

$(RELEASE41_GDS): $(RELEASE41_RESULTS)/6_final.gds
	cp $< $@

# CHANGED LAYERS
# Every layer/datatype of the two final GDS files is compared, flattened,
# and listed with the kit's name. Only the routing stack, Metal1 to
# TopMetal2 with its vias, may differ. The layer properties of the kit
# name the layers.
ECO_CHECKS_DIR := build/eco/checks
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYERS_DIR := $(ECO_CHECKS_DIR)/layers

.PHONY: check-eco-layers check-eco-layers-fails

# $(1) changed GDS, $(2) listing
define eco_layers
$(PYTHON_EXE) scripts/gds_layers.py --reference $(RELEASE40_GDS) --changed $(1) --layers $(KIT_LAYERS) \
  --threads $(THREADS) --report $(2)
endef

check-eco-layers:
	mkdir -p $(LAYERS_DIR)
	$(call eco_layers,$(RELEASE41_GDS),$(ECO_CHECKS_DIR)/layers.txt)

# A copy of the changed GDS with one NAND gate moved a site east.
check-eco-layers-fails:
	mkdir -p $(LAYERS_DIR)
	$(PYTHON_EXE) scripts/gds_move_cell.py --gds $(RELEASE41_GDS) --cell sg13g2_nand2_1 --dx 0.48 --out $(LAYERS_DIR)/moved.gds
	! $(call eco_layers,$(LAYERS_DIR)/moved.gds,$(LAYERS_DIR)/moved.txt) > $(LAYERS_DIR)/moved.log 2>&1
	grep '^1/0 .* Activ\.drawing .* differs FAIL$$' $(LAYERS_DIR)/moved.txt
	grep '^layers outside the routing stack that differ: [1-9][0-9]* FAIL$$' $(LAYERS_DIR)/moved.txt
	@echo "the layer comparison rejects the moved cell, as it must"

# SIGN-OFF OF RELEASE 4.1
# The sign-off command on the changed layout, then the checks below. Every
# one runs, and any failure fails the target.
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SIGNOFF_SCRIPTS ?= eco-checks eco-check-handoff-spef

.PHONY: eco-signoff
eco-signoff: eco-final eco-handoff $(ECO_SOURCES) $(ECO_NETLIST)
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=$$?; \
	for target in $(ECO_SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# CONSTRAINTS OF RELEASE 4.1
# Each mode's constraints followed by the change's own, for the checks and
# the hand-off views.
RELEASE41_CONSTRAINTS := build/eco/constraints
RELEASE41_SDC := $(foreach mode,func shift,$(RELEASE41_CONSTRAINTS)/$(TOP)_$(mode).sdc)

$(RELEASE41_SDC): $(RELEASE41_CONSTRAINTS)/%: constraints/% $(ECO_SDC)
	mkdir -p $(@D)
	cat $^ > $@

# PROJECT CHECKS ON RELEASE 4.1
# The checks of scripts/checks.mk and scripts/seams.mk run in a make of
# their own on the changed layout, with the patched design file, the
# constraints above and the used spare cells counted as ordinary cells.
# Placement, the clock tree and the route are release 4.0's, so utilization
# lists release 4.0's stages with the changed final database. The channel
# mouths, read from the placed DEF and the global route, are release 4.0's
# and are not checked again.
ECO_CHECK_NAMES := $(filter-out check-mouths,$(CHECKS))
RELEASE41_SPARES_USED = $(RELEASE41_RESULTS)/spares_used.tsv
RELEASE41_USED = $(shell awk -F'\t' 'NR > 1 { print $$1 }' $(RELEASE41_SPARES_USED) 2> /dev/null)
RELEASE41_SPARE_WIRED = $(firstword $(filter-out $(RELEASE41_USED),$(foreach tile,a0 a1 a2,$(foreach k,0 1 2 3,spare_$(tile)_nand2_$(k)))))

RELEASE41_CHECK_VARS = RELEASE40_FIXED=1 CHECKS_DIR=$(ECO_CHECKS_DIR) DESIGN_FILE=$(ECO_DESIGN_FILE) \
  LAYOUT_ODB=$(RELEASE41_RESULTS)/6_final.odb LAYOUT_SPEF=$(RELEASE41_RESULTS)/6_final.spef \
  LAYOUT_DEF=$(RELEASE41_RESULTS)/6_final.def LAYOUT_GDS=$(RELEASE41_RESULTS)/6_final.gds \
  SCAN_CHAINS=$(RELEASE41_RESULTS)/scan_chains.tsv SPARE_REQUEST=$(RELEASE41_RESULTS)/spares.tsv \
  USED_SPARES=$(RELEASE41_SPARES_USED) USED_REGISTERS=$(ECO_CHECKS_DIR)/used_registers.tsv \
  SPARE_WIRED=$(RELEASE41_SPARE_WIRED) \
  SDC_FUNC=$(word 1,$(RELEASE41_SDC)) SDC_SHIFT=$(word 2,$(RELEASE41_SDC)) \
  UTILIZATION_ODBS='$(foreach stage,2_floorplan 3_place 4_cts 5_route,$(RELEASE40_RESULTS)/$(stage).odb) $(RELEASE41_RESULTS)/6_final.odb' \
  STARTING_ODB=$(RELEASE40_RESULTS)/2_floorplan.odb PLACED_ODB=$(RELEASE40_RESULTS)/3_place.odb \
  SEAM_GDS=$(RELEASE41_GDS) SEAM_DEF=$(RELEASE41_DEF) SEAMS_DIR=$(ECO_CHECKS_DIR)/seams \
  CURRENT_SIGNOFF=$(ECO_SIGNOFF_OUT) CURRENT_DEF=$(RELEASE41_DEF)

# No result of the change is a prerequisite, so that a check never starts
# the ECO or release 4.0's flow. A missing input fails the check instead.
RELEASE41_CHECK_INPUTS = $(addprefix $(RELEASE41_RESULTS)/,6_final.odb 6_final.spef 6_final.def 6_final.gds scan_chains.tsv spares.tsv \
  spares_used.tsv) $(RELEASE41_DEF) $(RELEASE41_GDS) $(RELEASE40_GDS) $(ECO_DESIGN_FILE) \
  $(foreach stage,2_floorplan 3_place,$(RELEASE40_RESULTS)/$(stage).odb)

# The reset bench judges each used spare flop as the register of the
# patched RTL that it holds, found by its function in the ECO's table. The
# staged bits belong to the staged set, which has no asynchronous reset.
RELEASE41_FLOP_REGISTERS := 'staged KNEE_BYPASS' 'u_regs.g_staged[26].g_register.value[0]' \
  'staged RECHECK_BYPASS' 'u_regs.g_staged[26].g_register.value[1]' \
  'active KNEE_BYPASS' u_knee.knee_bypass 'active RECHECK_BYPASS' u_recheck.recheck_bypass

define release41_inputs
@missing=; for file in $(RELEASE41_CHECK_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
  [ -z "$$missing" ] || { echo "release 4.1 inputs missing (make eco-final):$$missing"; exit 1; }
mkdir -p $(ECO_CHECKS_DIR)
python3 -c 'import csv, sys; names = dict(zip(sys.argv[2::2], sys.argv[3::2])); \
  rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t")); \
  print("spare\tregister"); [print(row["spare"] + "\t" + names[row["function"]]) for row in rows if row["function"] in names]' \
  $(RELEASE41_SPARES_USED) $(RELEASE41_FLOP_REGISTERS) > $(ECO_CHECKS_DIR)/used_registers.tsv
cat $(ECO_CHECKS_DIR)/used_registers.tsv
endef

# $(1) targets, each in a make of its own
define release41_checks
status=0; for target in $(1); do \
  echo "== $$target"; $(MAKE) --no-print-directory $$target $(RELEASE41_CHECK_VARS) || { status=1; echo "== $$target FAIL"; }; \
done; exit $$status
endef

ECO_CHECK_TARGETS := $(addprefix eco-,$(ECO_CHECK_NAMES) $(addsuffix -fails,$(ECO_CHECK_NAMES)))
.PHONY: eco-checks eco-checks-fail $(ECO_CHECK_TARGETS)

eco-checks: $(RELEASE41_SDC)
	$(release41_inputs)
	$(call release41_checks,check-eco-layers $(ECO_CHECK_NAMES))

eco-checks-fail: $(RELEASE41_SDC)
	$(release41_inputs)
	$(call release41_checks,check-eco-layers-fails $(addsuffix -fails,$(ECO_CHECK_NAMES)))

$(ECO_CHECK_TARGETS): $(RELEASE41_SDC)
	$(release41_inputs)
	$(MAKE) --no-print-directory $(@:eco-%=%) $(RELEASE41_CHECK_VARS)

# HAND-OFF VIEWS OF RELEASE 4.1
# Built as release 4.0's are (flow/handoff.mk), from the changed results
# folder and GDS, with each mode's constraints from above. The LEF must
# equal release 4.0's, since the change moves no pin, outline or blockage.
RELEASE41_HANDOFF := build/eco/handoff
RELEASE41_HANDOFF_WORK := build/eco/handoff_checks
RELEASE41_HANDOFF_VARS = RELEASE40_FIXED=1 HANDOFF_FROM=$(RELEASE41_RESULTS) HANDOFF_GDS=$(RELEASE41_GDS) HANDOFF_DIR=$(RELEASE41_HANDOFF) \
  HANDOFF_WORK=$(RELEASE41_HANDOFF_WORK) CLOCKS_ROUTED=$(RELEASE41_HANDOFF_WORK)/clocks_routed.txt \
  REFERENCE_LEF=$(RELEASE40_HANDOFF)/$(TOP).lef SIGNOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics \
  SDC_FUNC=$(word 1,$(RELEASE41_SDC)) SDC_SHIFT=$(word 2,$(RELEASE41_SDC))

.PHONY: eco-handoff eco-handoff-fails eco-handoff-table eco-check-handoff-spef
eco-handoff: $(RELEASE41_DEF) $(RELEASE41_GDS) $(RELEASE41_SDC) $(RELEASE40_HANDOFF)/$(TOP).lef
	$(MAKE) --no-print-directory handoff $(RELEASE41_HANDOFF_VARS)

eco-handoff-fails eco-handoff-table eco-check-handoff-spef: eco-%: $(RELEASE41_DEF) $(RELEASE41_GDS) $(RELEASE41_SDC)
	$(MAKE) --no-print-directory $* $(RELEASE41_HANDOFF_VARS)

# The hand-off SDC of each mode and its slacks are read from the
# constraints above, not from the project's own. These explicit rules take
# precedence over the pattern rules of flow/handoff.mk.
$(RELEASE41_HANDOFF)/$(TOP)_func.sdc $(RELEASE41_HANDOFF)/$(TOP)_shift.sdc: $(RELEASE41_SDC) $(ROUTED) $(HANDOFF_SPEF) \
    flow/write_sdc.tcl flow/read_routed.tcl
	mkdir -p $(@D)
	$(TIMER_SESSION) SDC=$(RELEASE41_CONSTRAINTS)/$(@F) HANDOFF_SDC=$@ $(TIMER_RUN) flow/write_sdc.tcl \
	  > $(@D)/$(patsubst $(TOP)_%.sdc,%,$(@F))_sdc.log 2>&1 || { tail -5 $(@D)/$(patsubst $(TOP)_%.sdc,%,$(@F))_sdc.log; exit 1; }
	grep -E '^clk_(pix|fab): ' $(@D)/$(patsubst $(TOP)_%.sdc,%,$(@F))_sdc.log

$(RELEASE41_HANDOFF_WORK)/func_project.tsv $(RELEASE41_HANDOFF_WORK)/shift_project.tsv: $(RELEASE41_SDC) $(ROUTED) $(HANDOFF_SPEF) \
    scripts/sdc_slacks.tcl flow/read_routed.tcl
	mkdir -p $(@D)
	$(TIMER_SESSION) SDC=$(RELEASE41_CONSTRAINTS)/$(TOP)_$(patsubst %_project.tsv,%,$(@F)).sdc SLACKS=$@ $(TIMER_RUN) scripts/sdc_slacks.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

# REPORTS OF THE CHANGE
# The specification's table of used spare cells, from the ECO's own list.
.PHONY: eco-spare-table eco-timing
eco-spare-table: $(RELEASE41_RESULTS)/6_1_fill.odb
	python3 scripts/eco_spare_table.py $(RELEASE41_STAGE)/spares_used.tsv --out doc/spares-4.1.rst

# Slack at the taps and clock arrival at the new flops and their partners,
# from a sign-off run's layout and extraction (release 4.1's by default,
# ECO_TIMING_RUN=build/signoff/full for release 4.0), each corner in a
# session of its own.
ECO_TIMING_RUN ?= $(ECO_SIGNOFF_OUT)
ECO_TIMING_DIR = $(ECO_CHECKS_DIR)/timing/$(notdir $(ECO_TIMING_RUN))
eco-timing:
	mkdir -p $(ECO_TIMING_DIR)
	for corner in slow_1p08V_125C fast_1p32V_m55C; do \
	  SIGNOFF_RUN=$(ECO_TIMING_RUN) CORNER=$${corner/m55C/m40C} REPORT=$(ECO_TIMING_DIR)/$$corner.txt \
	    LIBERTY="$(PLATFORM_LIB)/sg13g2_stdcell_$${corner/m55C/m40C}.lib $(PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_$$corner.lib" \
	    SDC_FILES="$(CURDIR)/$(SDC_FUNC) $(CURDIR)/$(ECO_SDC)" \
	    openroad -no_splash -no_init -threads $(THREADS) -exit scripts/eco_timing.tcl > $(ECO_TIMING_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(ECO_TIMING_DIR)/$$corner.log; exit 1; }; \
	  cat $(ECO_TIMING_DIR)/$$corner.txt; \
	done

# RUN REPORTS
# runs/stage_spread.txt and runs/replicated.txt as the checks wrote them on
# release 4.1's routed layout (make eco-checks first), with the commit.
.PHONY: eco-run-reports
eco-run-reports:
	test -s $(ECO_CHECKS_DIR)/stage_spread.txt && test -s $(ECO_CHECKS_DIR)/replicated.txt
	commit=$$(git rev-parse --short HEAD); \
	for report in stage_spread:stage_spread.tcl:stages replicated:replicated.tcl:replicated; do \
	  IFS=: read name script check <<< "$$report"; \
	  { echo "Generated by scripts/$$script (make eco-check-$$check) on release 4.1's routed layout, built from commit $$commit."; \
	    echo; cat $(ECO_CHECKS_DIR)/$$name.txt; } > runs/$$name.txt; \
	done
