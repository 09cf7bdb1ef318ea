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

# ECO STAGE
# eco/legalize.tcl rewires release 4.0's spare cells in the metal and via
# layers of the routed database. Its result enters a work folder of the
# stock flow as the fill stage, as the head's ECO result does.
RELEASE41_FLOW := build/eco/flow
RELEASE41_RESULTS = $(CURDIR)/$(RELEASE41_FLOW)/results/ihp-sg13g2/$(TOP)/base
RELEASE41_STAGE := $(RELEASE41_FLOW)/legalize
RELEASE41_SDC_FUNC := constraints/$(TOP)_func.sdc
ECO_SDC := constraints/$(TOP)_legalize.sdc
ECO_SPARES := eco/spares_used.tsv
RELEASE41_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(RELEASE41_FLOW) \
  NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(RELEASE40_RESULTS)/1_2_yosys.v $(ORFS_TOOL_ARGS)

RELEASE41_ECO_ENV = ECO_START_ODB=$(RELEASE40_ODB) ECO_OUT_ODB=$(CURDIR)/$(RELEASE41_STAGE)/legalize.odb \
  ECO_REPORT=$(CURDIR)/$(RELEASE41_STAGE)/legalize.rpt ECO_DIR=$(CURDIR)/$(RELEASE41_STAGE) \
  SDC_FUNC_FILE=$(CURDIR)/$(RELEASE41_SDC_FUNC) ECO_SDC_FILE=$(CURDIR)/$(ECO_SDC) ECO_SPARE_LIST=$(CURDIR)/$(ECO_SPARES) \
  SCAN_CHAINS_IN=$(RELEASE40_CHAINS) SCAN_CHAINS_OUT=$(CURDIR)/$(RELEASE41_STAGE)/scan_chains.tsv \
  FLOW_SCRIPTS=$(CURDIR)/flow LIBERTY_SLOW="$(VIEW_SLOW_LIBS)" LIBERTY_FAST="$(VIEW_FAST_LIBS)"

.PHONY: eco-layout eco-final
eco-layout: $(RELEASE41_RESULTS)/6_1_fill.odb

# The final report reads the functional constraints with the change's own.
$(RELEASE41_RESULTS)/6_1_fill.odb: $(RELEASE40_ODB) $(RELEASE40_DEF) $(RELEASE40_CHAINS) eco/legalize.tcl \
    $(ECO_SDC) $(ECO_SPARES) $(RELEASE41_SDC_FUNC)
	rm -rf $(RELEASE41_STAGE) $(RELEASE41_RESULTS)
	mkdir -p $(RELEASE41_STAGE) $(RELEASE41_RESULTS)
	$(RELEASE41_ECO_ENV) $(PNR_RUN) eco/legalize.tcl > $(RELEASE41_STAGE)/legalize.log 2>&1 \
	  || { tail -20 $(RELEASE41_STAGE)/legalize.log; exit 1; }
	test -s $(RELEASE41_STAGE)/legalize.odb || { echo "no database from eco/legalize.tcl"; exit 1; }
	test -s $(RELEASE41_STAGE)/scan_chains.tsv || { echo "no scan chains from eco/legalize.tcl"; exit 1; }
	cat $(RELEASE41_STAGE)/legalize.rpt
	cp $(RELEASE41_STAGE)/scan_chains.tsv $(RELEASE41_RESULTS)/scan_chains.tsv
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
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_compact_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SIGNOFF_SCRIPTS ?= check-eco-layers eco-checks eco-check-handoff-spef

.PHONY: eco-signoff
eco-signoff: eco-final eco-handoff
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=$$?; \
	for target in $(ECO_SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status
