# RELEASE 1.1 ECO
# The patches of eco/ are applied to a copy of the frozen sources in
# build/eco/src, so that the frozen RTL, bench and model stay as released.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/clip_count.patch eco/clip_register.patch
ECO_COPIED := rtl model tb

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/patched $(SDC_FUNC) $(SYNTH_SCRIPT)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(DECIM_TAPS) $(SDC_FUNC) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# SCAN
# The patched netlist gets release 1.0's scan. Each new flop follows the
# register of the same counter in its chain, since the two lie side by side.
ECO_SCAN_DIR := $(ECO_BUILD)/scan
ECO_SCAN_NETLIST := $(ECO_SCAN_DIR)/$(TOP).v
ECO_CHAINS := $(ECO_SCAN_DIR)/scan_chains.tsv
ECO_FLOP_FOLLOWS := {^u_flow\.clip_count} u_flow.recheck_count {^u_flow\.snap_clip} u_flow.snap_recheck \
  {^u_regs\.clip_count} u_regs.recheck_count {^u_flow\.clip_(luma|chroma)_seen} u_flow.recheck_count

$(ECO_SCAN_NETLIST): $(ECO_NETLIST) $(ORFS_RESULTS)/scan_chains.tsv eco/scan_netlist.tcl flow/scan_swap.tcl
	mkdir -p $(ECO_SCAN_DIR)
	NETLIST=$(ECO_NETLIST) FLOW_SCRIPTS=$(CURDIR)/flow SDC_FUNC_FILE=$(SDC_FUNC) CHAINS=$(ORFS_RESULTS)/scan_chains.tsv \
	  CHAINS_OUT=$(ECO_CHAINS) NETLIST_OUT=$@ NEW_FLOP_SIBLINGS='$(ECO_FLOP_FOLLOWS)' \
	  $(PNR_RUN) eco/scan_netlist.tcl > $(ECO_SCAN_DIR)/scan.log 2>&1 || { tail -5 $(ECO_SCAN_DIR)/scan.log; exit 1; }
	grep '^scan' $(ECO_SCAN_DIR)/scan.log

# PATCHED LAYOUT
# The stock flow's run target gives the ECO sessions the platform's
# settings. Their logs and results stay in the ECO's own work folder.
ECO_WORK := $(ECO_BUILD)/layout
ECO_LAYOUT_DIR := $(ECO_WORK)/eco
ECO_RESULTS := $(CURDIR)/$(ECO_WORK)/results/ihp-sg13g2/$(TOP)/base
ECO_START_ODB ?= $(ORFS_RESULTS)/6_final.odb
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_WORK) \
  NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_NETLIST) $(ORFS_TOOL_ARGS)
ECO_SESSION = ECO_SCRIPTS=$(CURDIR)/eco ECO_LAYOUT_DIR=$(CURDIR)/$(ECO_LAYOUT_DIR) ECO_START_ODB=$(ECO_START_ODB) \
  SDC_FUNC_FILE=$(CURDIR)/$(SDC_FUNC) SDC_SHIFT_FILE=$(CURDIR)/$(SDC_SHIFT) $(ECO_TOOL_ENV)

.PHONY: eco-patch
eco-patch: $(ECO_LAYOUT_DIR)/patched.odb

$(ECO_LAYOUT_DIR)/patched.odb: $(ECO_START_ODB) $(ECO_SCAN_NETLIST) eco/patch_layout.tcl $(ECO_NETLIST_TCL)
	mkdir -p $(ECO_LAYOUT_DIR)
	rm -f $@
	$(ECO_SESSION) ECO_NETLIST=$(CURDIR)/$(ECO_SCAN_NETLIST) ECO_NETLIST_TCL=$(ECO_NETLIST_TCL) ECO_DRC_REPORT=$(CURDIR)/$(ECO_LAYOUT_DIR)/patch_drc.rpt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/patch_layout.tcl RUN_LOG_NAME_STEM=eco_patch > $(ECO_LAYOUT_DIR)/patch.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/patch.log; exit 1; }
	cat $(ECO_LAYOUT_DIR)/patch.rpt

# EXTRACTION
# flow/extract.tcl reads the stage's routed database as 5_route.odb of the
# results folder, so each ECO database is linked in under that name before
# its extraction.
# $(1) database, $(2) folder of the SPEF files
define eco_extract
mkdir -p $(ECO_RESULTS) $(2)
ln -sfn $(abspath $(1)) $(ECO_RESULTS)/5_route.odb
ECO_DIR=$(CURDIR)/$(2) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=eco_extract \
  > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
rm $(ECO_RESULTS)/5_route.odb
endef

$(ECO_LAYOUT_DIR)/patched/slow.spef: $(ECO_LAYOUT_DIR)/patched.odb flow/extract.tcl
	$(call eco_extract,$<,$(@D))

# $(1) database, $(2) folder of the SPEF files, $(3) mode, $(4) report
define eco_report
ECO_SCRIPTS=$(CURDIR)/eco ECO_LAYOUT_DIR=$(CURDIR)/$(ECO_LAYOUT_DIR) ECO_ODB=$(abspath $(1)) ECO_SPEF_DIR=$(abspath $(2)) ECO_MODE=$(3) \
  ECO_SDC=$(CURDIR)/constraints/$(TOP)_$(3).sdc ECO_REPORT=$(abspath $(4)) \
  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/report.tcl RUN_LOG_NAME_STEM=eco_report > $(4:.rpt=.log) 2>&1 \
  || { tail -20 $(4:.rpt=.log); exit 1; }
cat $(4)
endef

# REPAIR
# Functional mode first, then shift-mode hold on the result, each on a
# fresh extraction of the database before it.
# $(1) database, $(2) SPEF folder, $(3) mode, $(4) repaired database
define eco_repair
rm -f $(4)
ECO_ODB=$(abspath $(1)) ECO_SPEF_DIR=$(abspath $(2)) ECO_MODE=$(3) ECO_SDC=$(CURDIR)/constraints/$(TOP)_$(3).sdc \
  ECO_REPORT=$(abspath $(4:.odb=.rpt)) ECO_OUT_ODB=$(abspath $(4)) ECO_DRC_REPORT=$(abspath $(4:.odb=_drc.rpt)) \
  $(ECO_SESSION) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_repair_$(3) \
  > $(4:.odb=.log) 2>&1 || { tail -20 $(4:.odb=.log); exit 1; }
cat $(4:.odb=.rpt)
endef

$(ECO_LAYOUT_DIR)/func.odb: $(ECO_LAYOUT_DIR)/patched/slow.spef eco/repair.tcl eco/common.tcl
	$(call eco_repair,$(ECO_LAYOUT_DIR)/patched.odb,$(ECO_LAYOUT_DIR)/patched,func,$@)

$(ECO_LAYOUT_DIR)/func/slow.spef: $(ECO_LAYOUT_DIR)/func.odb flow/extract.tcl
	$(call eco_extract,$<,$(@D))

$(ECO_LAYOUT_DIR)/shift.odb: $(ECO_LAYOUT_DIR)/func/slow.spef eco/repair.tcl eco/common.tcl
	$(call eco_repair,$(ECO_LAYOUT_DIR)/func.odb,$(ECO_LAYOUT_DIR)/func,shift,$@)

$(ECO_LAYOUT_DIR)/shift/slow.spef: $(ECO_LAYOUT_DIR)/shift.odb flow/extract.tcl
	$(call eco_extract,$<,$(@D))

# FINISH
# The last detailed route's markers are those of the shift-mode repair.
$(ECO_LAYOUT_DIR)/eco.odb: $(ECO_LAYOUT_DIR)/shift.odb eco/finish.tcl eco/common.tcl
	rm -f $@
	ECO_ODB=$(abspath $<) ECO_OUT_ODB=$(abspath $@) ECO_REPORT=$(abspath $(@:.odb=.rpt)) \
	  ECO_DRC_REPORT=$(abspath $(ECO_LAYOUT_DIR)/shift_drc.rpt) \
	  $(ECO_SESSION) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/finish.tcl RUN_LOG_NAME_STEM=eco_finish \
	  > $(@:.odb=.log) 2>&1 || { tail -20 $(@:.odb=.log); exit 1; }
	cat $(@:.odb=.rpt)

# FINAL DATABASE, DEF AND GDS
# As for release 1.0, the stock flow's final report and GDS merge run on
# the ECO database, saved as the fill stage of the ECO's own results.
ECO_FINAL_DEF := $(ECO_BUILD)/final.def
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds

.PHONY: eco-final
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

$(ECO_RESULTS)/6_final.def: $(ECO_LAYOUT_DIR)/eco.odb
	mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) do-6_final.sdc do-6_report
	cp $(ECO_CHAINS) $(ECO_RESULTS)/scan_chains.tsv

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_final.def
	cp $< $@

$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_final.gds
	cp $< $@

# TIMING OF THE ECO LAYOUT
# Both modes on the extraction of the finished database, in the router's
# timer. Sign-off times the same layout on its own extraction.
$(ECO_LAYOUT_DIR)/final/slow.spef: $(ECO_LAYOUT_DIR)/eco.odb flow/extract.tcl
	$(call eco_extract,$<,$(@D))

.PHONY: eco-timing
eco-timing: $(ECO_LAYOUT_DIR)/final/slow.spef
	$(call eco_report,$(ECO_LAYOUT_DIR)/eco.odb,$(ECO_LAYOUT_DIR)/final,func,$(ECO_LAYOUT_DIR)/final/func.rpt)
	$(call eco_report,$(ECO_LAYOUT_DIR)/eco.odb,$(ECO_LAYOUT_DIR)/final,shift,$(ECO_LAYOUT_DIR)/final/shift.rpt)



# SIGN-OFF OF THE ECO
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco

.PHONY: eco-bench
eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_eco_bench

# HAND-OFF VIEWS OF RELEASE 1.1
# Built as release 1.0's are, from the ECO's results folder. The LEF must
# equal release 1.0's, since the ECO changes no pin, outline or blockage.
ECO_HANDOFF_VARS = HANDOFF_FROM=$(ECO_RESULTS) HANDOFF_GDS=$(ECO_FINAL_GDS) HANDOFF_DIR=$(ECO_BUILD)/handoff \
  HANDOFF_WORK=$(ECO_BUILD)/handoff_checks CLOCKS_ROUTED=$(ECO_BUILD)/clocks_routed.txt \
  REFERENCE_LEF=$(HANDOFF_DIR)/$(TOP).lef SIGNOFF_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics

.PHONY: eco-handoff eco-handoff-table eco-clocks-routed eco-check-handoff-spef
eco-handoff: eco-final $(HANDOFF_DIR)/$(TOP).lef
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-handoff-table eco-clocks-routed eco-check-handoff-spef: eco-%: eco-final
	$(MAKE) --no-print-directory $* $(ECO_HANDOFF_VARS)

# PROJECT CHECKS ON THE ECO LAYOUT
-include eco/checks.mk
