# RELEASE 4.2: RELEASE 4.1 AT THE PDK'S CELL LIBERTY 0.1.4
# A timing ECO on release 4.1's routed database, with the PDK's cell
# Liberty (revision 0.1.4) in every timer command: two rounds of useful
# skew, sizing and hold repair (lib014/timing_eco.tcl), the power recovery
# in the data cells (lib014/power_recovery.tcl), and a last round of the
# timing ECO on the recovered layout. Each round reads the extraction of
# the layout before it, made by OpenROAD as the hand-off's is, and saves
# its database; the final report and the GDS follow in a work folder of
# the stock flow, as for release 4.1.

LIB014_DIR := build/lib014
LIB014_FLOW := $(LIB014_DIR)/flow
LIB014_RESULTS = $(CURDIR)/$(LIB014_FLOW)/results/ihp-sg13g2/$(TOP)/base
PDK_CELL_LIB := $(KIT)/sg13g2_stdcell/lib
LIB014_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
LIB014_SLOW_LIBS := $(PDK_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(LIB014_SRAM)_slow_1p08V_125C.lib
LIB014_FAST_LIBS := $(PDK_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT)/sg13g2_sram/lib/$(LIB014_SRAM)_fast_1p32V_m55C.lib
# Named here, not from SDC_FUNC and SDC_SHIFT, which the sub-makes of the
# views and checks set to other files.
LIB014_SDC_FUNC := constraints/$(TOP)_func.sdc constraints/$(TOP)_legalize.sdc
LIB014_SDC_SHIFT := constraints/$(TOP)_shift.sdc constraints/$(TOP)_legalize.sdc

# RELEASE 4.1 INPUTS
# Read here and never made with RELEASE41_FIXED=1, so that the checks and
# views of release 4.2 start no rebuild of release 4.1.
RELEASE41_ODB = $(RELEASE41_RESULTS)/6_final.odb
ifeq ($(RELEASE41_FIXED),1)
LIB014_INPUTS :=
else
LIB014_INPUTS = $(RELEASE41_DEF)
endif

# SETTINGS
# Margins of release 4.0's routed ECO rounds (flow/config.mk): the ECO aims
# at them, not at the 0.2 ns pre-route margin, which covers the gap between
# placement estimates and extraction that a routed database no longer has.
# The power recovery keeps the floors of release 4.0's clock power recovery
# on every path through a smaller cell.
LIB014_SETUP_MARGIN := 0.05
LIB014_HOLD_MARGIN := 0.03
LIB014_POWER_SETUP_FLOOR := 0.10
LIB014_POWER_HOLD_FLOOR := 0.08
# Legalization: fill is taken out within 10 um of a changed cell; a resized
# cell keeps its origin or moves left by its growth (at most 5 um); a new
# cell stands on fill within 25 um of where the round meant it (skew
# buffers at the centre of their registers, delay cells at their register).
# Each of the three timing rounds stops above 130 resized or 200 new cells,
# and the power recovery keeps every origin, so no more than 390 cells of
# release 4.1 can move (the goal of 400 in
# signoff/mugwort_gl_compact_lib014.toml).
LIB014_FILL_WINDOW := 10
LIB014_MOVE_LIMIT := 5
LIB014_NEW_LIMIT := 25
LIB014_MAX_RESIZED := 130
LIB014_MAX_ADDED := 200
# Useful skew: the smallest buffers first, then delay cells; the clock slew
# at the registers stays within the tree's aim at the slow corner.
LIB014_SKEW_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
LIB014_SKEW_SLEW := 0.16
LIB014_SIZING_ROUNDS := 3
LIB014_HOLD_CELL := sg13g2_dlygate4sd1_1
# Inverters and buffers of drive 2 are not sized down: on the first trial
# 904 of them saved 0.02 mW together, and each resized cell routes its nets
# again (runs/lib014-4.2.rst).
LIB014_POWER_KEEP := sg13g2_inv_2 sg13g2_buf_2

LIB014_ENV = ECO_LIBS_SLOW="$(LIB014_SLOW_LIBS)" ECO_LIBS_FAST="$(LIB014_FAST_LIBS)" \
  ECO_SDC_FUNC="$(addprefix $(CURDIR)/,$(LIB014_SDC_FUNC))" ECO_SDC_SHIFT="$(addprefix $(CURDIR)/,$(LIB014_SDC_SHIFT))" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FASTROUTE_TCL=$(CURDIR)/flow/fastroute.tcl FLOW_SCRIPTS=$(CURDIR)/flow \
  DONT_USE_CELLS="$(LIB014_DONT_USE)" FILL_CELLS="$(LIB014_FILL_CELLS)" \
  ECO_SETUP_MARGIN=$(LIB014_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LIB014_HOLD_MARGIN) \
  ECO_FILL_WINDOW=$(LIB014_FILL_WINDOW) ECO_MOVE_LIMIT=$(LIB014_MOVE_LIMIT) ECO_NEW_LIMIT=$(LIB014_NEW_LIMIT) \
  ECO_MAX_RESIZED=$(LIB014_MAX_RESIZED) ECO_MAX_ADDED=$(LIB014_MAX_ADDED) \
  ECO_SKEW_CELLS="$(LIB014_SKEW_CELLS)" ECO_SKEW_SLEW=$(LIB014_SKEW_SLEW) ECO_SIZING_ROUNDS=$(LIB014_SIZING_ROUNDS) \
  ECO_HOLD_CELL=$(LIB014_HOLD_CELL) POWER_SETUP_FLOOR=$(LIB014_POWER_SETUP_FLOOR) POWER_HOLD_FLOOR=$(LIB014_POWER_HOLD_FLOOR) \
  POWER_KEEP="$(LIB014_POWER_KEEP)" $(ECO_TOOL_ENV)
# The flow's lists, as flow/config.mk gives them.
LIB014_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
LIB014_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# CONTENT STAMPS
# A stage is redone when the content of its scripts or the values of its
# settings change, not their dates: each stamp is rewritten only when the
# digest of what it covers differs.
LIB014_STAMPS := $(LIB014_DIR)/stamps
LIB014_ROUND_FILES := lib014/timing_eco.tcl lib014/session.tcl flow/eco_route.tcl flow/spare_cells.tcl flow/fastroute.tcl \
  $(LIB014_SDC_FUNC) $(LIB014_SDC_SHIFT) tools/route_repair.tcl
LIB014_POWER_FILES := lib014/power_recovery.tcl lib014/session.tcl flow/eco_route.tcl flow/spare_cells.tcl flow/fastroute.tcl \
  $(LIB014_SDC_FUNC) $(LIB014_SDC_SHIFT) tools/route_repair.tcl
LIB014_EXTRACT_FILES := flow/write_def.tcl flow/write_db.tcl flow/extract.tcl flow/config.mk
LIB014_FINAL_FILES := flow/config.mk $(LIB014_SDC_FUNC)

# $(1) files, $(2) settings
define lib014_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
$(LIB014_STAMPS)/round.sha: FORCE
	$(call lib014_stamp,$(LIB014_ROUND_FILES),$(LIB014_ENV) $(PNR_RUN))
$(LIB014_STAMPS)/power.sha: FORCE
	$(call lib014_stamp,$(LIB014_POWER_FILES),$(LIB014_ENV) $(PNR_RUN))
$(LIB014_STAMPS)/extract.sha: FORCE
	$(call lib014_stamp,$(LIB014_EXTRACT_FILES),$(ROUTED_LEFS) $(THREADS))
$(LIB014_STAMPS)/final.sha: FORCE
	$(call lib014_stamp,$(LIB014_FINAL_FILES),$(LIB014_ORFS))

# EXTRACTION
# $(1) database of the router, $(2) folder: the DEF written by the router,
# read into OpenROAD, extracted with the kit's rules (flow/extract.tcl);
# slow.spef and fast.spef in $(2).
define lib014_extract
rm -rf $(2)/extraction $(2)/*.spef
mkdir -p $(abspath $(2))/extraction/results/ihp-sg13g2/$(TOP)/base
ODB=$(1) DEF=$(abspath $(2))/layout.def $(PNR_RUN) flow/write_def.tcl > $(2)/def.log 2>&1 || { tail -5 $(2)/def.log; exit 1; }
LEF_FILES="$(ROUTED_LEFS)" DEF=$(abspath $(2))/layout.def ODB=$(abspath $(2))/extraction/results/ihp-sg13g2/$(TOP)/base/layout.odb \
  $(TIMER_RUN) flow/write_db.tcl > $(2)/database.log 2>&1 || { tail -5 $(2)/database.log; exit 1; }
ECO_DIR=$(abspath $(2)) ECO_INPUT=layout $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(2))/extraction NUM_CORES=$(THREADS) OPENROAD_EXE=$$(command -v openroad) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
  RUN_LOG_NAME_STEM=extract > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
test -s $(2)/slow.spef && test -s $(2)/fast.spef
rm -rf $(2)/extraction $(2)/layout.def $(2)/nominal.spef
endef

# $(1) script, $(2) start database, $(3) folder of its extraction, $(4) this round's folder
define lib014_round
rm -f $(4)/eco.odb
mkdir -p $(4)
$(LIB014_ENV) ECO_START_ODB=$(abspath $(2)) ECO_SPEF_SLOW=$(abspath $(3))/slow.spef ECO_SPEF_FAST=$(abspath $(3))/fast.spef \
  ECO_REPORT=$(abspath $(4))/eco.rpt ECO_DRC_REPORT=$(abspath $(4))/eco_drc.rpt ECO_OUT_ODB=$(abspath $(4))/eco.odb.new \
  $(PNR_RUN) $(1) > $(4)/eco.log 2>&1 || { tail -20 $(4)/eco.log; exit 1; }
mv $(4)/eco.odb.new $(4)/eco.odb
grep -E '^(== |func_|shift_|resized|fill|nets|cells|  sg13g2|  inserted|sizing|sizes)' $(4)/eco.rpt
endef

LIB014_START := $(LIB014_DIR)/start
LIB014_ROUND1 := $(LIB014_DIR)/round1
LIB014_ROUND2 := $(LIB014_DIR)/round2
LIB014_POWER := $(LIB014_DIR)/power
LIB014_ROUND3 := $(LIB014_DIR)/round3

.PHONY: lib014-layout lib014-final
lib014-layout: $(LIB014_RESULTS)/6_1_fill.odb

$(LIB014_START)/slow.spef: $(LIB014_INPUTS) $(LIB014_STAMPS)/extract.sha
	$(call lib014_extract,$(RELEASE41_ODB),$(LIB014_START))

$(LIB014_ROUND1)/eco.odb: $(LIB014_START)/slow.spef $(LIB014_STAMPS)/round.sha
	$(call lib014_round,lib014/timing_eco.tcl,$(RELEASE41_ODB),$(LIB014_START),$(LIB014_ROUND1))

$(LIB014_ROUND1)/slow.spef: $(LIB014_ROUND1)/eco.odb $(LIB014_STAMPS)/extract.sha
	$(call lib014_extract,$<,$(LIB014_ROUND1))

$(LIB014_ROUND2)/eco.odb: $(LIB014_ROUND1)/slow.spef $(LIB014_STAMPS)/round.sha
	$(call lib014_round,lib014/timing_eco.tcl,$(LIB014_ROUND1)/eco.odb,$(LIB014_ROUND1),$(LIB014_ROUND2))

$(LIB014_ROUND2)/slow.spef: $(LIB014_ROUND2)/eco.odb $(LIB014_STAMPS)/extract.sha
	$(call lib014_extract,$<,$(LIB014_ROUND2))

$(LIB014_POWER)/eco.odb: $(LIB014_ROUND2)/slow.spef $(LIB014_STAMPS)/power.sha
	$(call lib014_round,lib014/power_recovery.tcl,$(LIB014_ROUND2)/eco.odb,$(LIB014_ROUND2),$(LIB014_POWER))

$(LIB014_POWER)/slow.spef: $(LIB014_POWER)/eco.odb $(LIB014_STAMPS)/extract.sha
	$(call lib014_extract,$<,$(LIB014_POWER))

$(LIB014_ROUND3)/eco.odb: $(LIB014_POWER)/slow.spef $(LIB014_STAMPS)/round.sha
	$(call lib014_round,lib014/timing_eco.tcl,$(LIB014_POWER)/eco.odb,$(LIB014_POWER),$(LIB014_ROUND3))

# The result enters a work folder of the stock flow as its fill stage, with
# release 4.1's scan chains and spare lists, which the ECO leaves as they are.
$(LIB014_RESULTS)/6_1_fill.odb: $(LIB014_ROUND3)/eco.odb $(LIB014_STAMPS)/final.sha
	rm -rf $(LIB014_RESULTS)
	mkdir -p $(LIB014_RESULTS)
	cp $(RELEASE41_RESULTS)/scan_chains.tsv $(RELEASE41_RESULTS)/spares.tsv $(RELEASE41_RESULTS)/spares_used.tsv $(LIB014_RESULTS)/
	cat $(LIB014_SDC_FUNC) > $(LIB014_RESULTS)/6_1_fill.sdc
	cp $< $@

# FINAL DATABASE AND GDS
# The stock flow's final report times with the PDK's revision too.
LIB014_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LIB014_FLOW) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(RELEASE40_RESULTS)/1_2_yosys.v $(ORFS_TOOL_ARGS) \
  SLOW_LIB_FILES="$(LIB014_SLOW_LIBS)" FAST_LIB_FILES="$(LIB014_FAST_LIBS)" LIB_FILES="$(LIB014_SLOW_LIBS)"
LIB014_DEF := $(LIB014_FLOW)/final.def
LIB014_GDS := $(LIB014_FLOW)/final.gds

lib014-final: $(LIB014_DEF) $(LIB014_GDS)

# The sub-makes of release 4.2's views and checks run with LIB014_FIXED=1
# and take its final results as they stand.
ifeq ($(LIB014_FIXED),1)
LIB014_FINAL_INPUTS :=
else
LIB014_FINAL_INPUTS = $(LIB014_RESULTS)/6_1_fill.odb
endif

$(LIB014_RESULTS)/6_final.def: $(LIB014_FINAL_INPUTS)
	$(LIB014_ORFS) do-6_report
	cp $(LIB014_RESULTS)/6_1_fill.sdc $(LIB014_RESULTS)/6_final.sdc

$(LIB014_RESULTS)/6_final.gds: $(LIB014_RESULTS)/6_final.def
	$(LIB014_ORFS) do-gds

$(LIB014_DEF): $(LIB014_RESULTS)/6_final.def
	cp $< $@

$(LIB014_GDS): $(LIB014_RESULTS)/6_final.gds
	cp $< $@

# SIGN-OFF OF RELEASE 4.2
# The sign-off command on the ECO's layout under the PDK's revision, then
# the project's checks and the SPEF comparison on it. Every one runs, and
# any failure fails the target.
LIB014_SIGNOFF_CONFIG := signoff/mugwort_gl_compact_lib014.toml
LIB014_SIGNOFF_OUT ?= build/signoff/lib014
LIB014_SIGNOFF_SCRIPTS ?= lib014-checks lib014-check-handoff-spef lib014-check-spares-kept lib014-clocks lib014-timing-013

.PHONY: lib014-signoff
lib014-signoff: lib014-final lib014-handoff $(ECO_SOURCES) $(ECO_NETLIST)
	status=0; \
	signoff run $(LIB014_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(LIB014_SIGNOFF_OUT) || status=$$?; \
	for target in $(LIB014_SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# PROJECT CHECKS ON RELEASE 4.2
# The checks of scripts/checks.mk and scripts/seams.mk, as for release 4.1,
# on the ECO's layout with release 4.1's constraints, design file, scan
# chains and spare lists. Their timing reads the PDK's revision, as every
# layout check does. The layer comparison of release 4.1 does not apply: a
# new mask set may change every layer.
LIB014_CHECKS_DIR := $(LIB014_DIR)/checks
LIB014_CHECK_VARS = RELEASE40_FIXED=1 RELEASE41_FIXED=1 LIB014_FIXED=1 CHECKS_DIR=$(LIB014_CHECKS_DIR) DESIGN_FILE=$(ECO_DESIGN_FILE) \
  LAYOUT_ODB=$(LIB014_RESULTS)/6_final.odb LAYOUT_SPEF=$(LIB014_RESULTS)/6_final.spef \
  LAYOUT_DEF=$(LIB014_RESULTS)/6_final.def LAYOUT_GDS=$(LIB014_RESULTS)/6_final.gds \
  SCAN_CHAINS=$(LIB014_RESULTS)/scan_chains.tsv SPARE_REQUEST=$(LIB014_RESULTS)/spares.tsv \
  USED_SPARES=$(LIB014_RESULTS)/spares_used.tsv USED_REGISTERS=$(LIB014_CHECKS_DIR)/used_registers.tsv \
  SPARE_WIRED=$(RELEASE41_SPARE_WIRED) \
  SDC_FUNC=$(word 1,$(RELEASE41_SDC)) SDC_SHIFT=$(word 2,$(RELEASE41_SDC)) \
  UTILIZATION_ODBS='$(foreach stage,2_floorplan 3_place 4_cts 5_route,$(RELEASE40_RESULTS)/$(stage).odb) $(LIB014_RESULTS)/6_final.odb' \
  STARTING_ODB=$(RELEASE40_RESULTS)/2_floorplan.odb PLACED_ODB=$(RELEASE40_RESULTS)/3_place.odb \
  SEAM_GDS=$(LIB014_GDS) SEAM_DEF=$(LIB014_DEF) SEAMS_DIR=$(LIB014_CHECKS_DIR)/seams \
  CURRENT_SIGNOFF=$(LIB014_SIGNOFF_OUT) CURRENT_DEF=$(LIB014_DEF)

LIB014_CHECK_INPUTS = $(addprefix $(LIB014_RESULTS)/,6_final.odb 6_final.spef 6_final.def 6_final.gds scan_chains.tsv spares.tsv \
  spares_used.tsv) $(LIB014_DEF) $(LIB014_GDS) $(ECO_DESIGN_FILE) \
  $(foreach stage,2_floorplan 3_place,$(RELEASE40_RESULTS)/$(stage).odb)

define lib014_inputs
@missing=; for file in $(LIB014_CHECK_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
  [ -z "$$missing" ] || { echo "release 4.2 inputs missing (make lib014-final):$$missing"; exit 1; }
mkdir -p $(LIB014_CHECKS_DIR)
python3 -c 'import csv, sys; names = dict(zip(sys.argv[2::2], sys.argv[3::2])); \
  rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t")); \
  print("spare\tregister"); [print(row["spare"] + "\t" + names[row["function"]]) for row in rows if row["function"] in names]' \
  $(LIB014_RESULTS)/spares_used.tsv $(RELEASE41_FLOP_REGISTERS) > $(LIB014_CHECKS_DIR)/used_registers.tsv
cat $(LIB014_CHECKS_DIR)/used_registers.tsv
endef

define lib014_checks
status=0; for target in $(1); do \
  echo "== $$target"; $(MAKE) --no-print-directory $$target $(LIB014_CHECK_VARS) || { status=1; echo "== $$target FAIL"; }; \
done; exit $$status
endef

LIB014_CHECK_TARGETS := $(addprefix lib014-,$(ECO_CHECK_NAMES) $(addsuffix -fails,$(ECO_CHECK_NAMES)))
.PHONY: lib014-checks lib014-checks-fail $(LIB014_CHECK_TARGETS)

lib014-checks: $(RELEASE41_SDC)
	$(lib014_inputs)
	$(call lib014_checks,$(ECO_CHECK_NAMES))

lib014-checks-fail: $(RELEASE41_SDC)
	$(lib014_inputs)
	$(call lib014_checks,$(addsuffix -fails,$(ECO_CHECK_NAMES)))

$(LIB014_CHECK_TARGETS): $(RELEASE41_SDC)
	$(lib014_inputs)
	$(MAKE) --no-print-directory $(@:lib014-%=%) $(LIB014_CHECK_VARS)

# HAND-OFF VIEWS OF RELEASE 4.2
# Built as release 4.0's are (flow/handoff.mk), from the ECO's results and
# GDS, with release 4.1's constraints, and every view and timing of the
# hand-off at the PDK's revision: the Liberty views of the slow and the
# fast corner are written with 0.1.4, each in a session of its own. The
# LEF is not held equal to release 4.1's: the ECO routed some port nets
# again, and the antenna figures of eight pins changed with them (the
# first trial's comparison). Its pins are compared with release 2.0's
# edges and order (check-handoff-lef-pins), and sign-off's frozen check
# holds pins and outline to release 4.1's.
LIB014_HANDOFF := $(LIB014_DIR)/handoff
LIB014_HANDOFF_WORK := $(LIB014_DIR)/handoff_checks
LIB014_HANDOFF_VARS = RELEASE40_FIXED=1 RELEASE41_FIXED=1 LIB014_FIXED=1 HANDOFF_FROM=$(LIB014_RESULTS) HANDOFF_GDS=$(LIB014_GDS) \
  HANDOFF_DIR=$(LIB014_HANDOFF) HANDOFF_WORK=$(LIB014_HANDOFF_WORK) CLOCKS_ROUTED=$(LIB014_HANDOFF_WORK)/clocks_routed.txt \
  SIGNOFF_PARASITICS=$(LIB014_SIGNOFF_OUT)/parasitics \
  SDC_FUNC=$(word 1,$(RELEASE41_SDC)) SDC_SHIFT=$(word 2,$(RELEASE41_SDC)) \
  VIEW_SLOW_LIBS="$(LIB014_SLOW_LIBS)" VIEW_FAST_LIBS="$(LIB014_FAST_LIBS)"

.PHONY: lib014-handoff lib014-handoff-fails lib014-handoff-table lib014-check-handoff-spef
lib014-handoff: $(LIB014_DEF) $(LIB014_GDS) $(RELEASE41_SDC)
	$(MAKE) --no-print-directory handoff $(LIB014_HANDOFF_VARS)

lib014-handoff-fails lib014-handoff-table lib014-check-handoff-spef: lib014-%: $(LIB014_DEF) $(LIB014_GDS) $(RELEASE41_SDC)
	$(MAKE) --no-print-directory $* $(LIB014_HANDOFF_VARS)

# The hand-off SDC of each mode and its slacks read release 4.1's
# constraints; these explicit rules take precedence over the pattern rules
# of flow/handoff.mk.
$(LIB014_HANDOFF)/$(TOP)_func.sdc $(LIB014_HANDOFF)/$(TOP)_shift.sdc: $(RELEASE41_SDC) $(ROUTED) $(HANDOFF_SPEF) \
    flow/write_sdc.tcl flow/read_routed.tcl
	mkdir -p $(@D)
	$(TIMER_SESSION) SDC=$(RELEASE41_CONSTRAINTS)/$(@F) HANDOFF_SDC=$@ $(TIMER_RUN) flow/write_sdc.tcl \
	  > $(@D)/$(patsubst $(TOP)_%.sdc,%,$(@F))_sdc.log 2>&1 || { tail -5 $(@D)/$(patsubst $(TOP)_%.sdc,%,$(@F))_sdc.log; exit 1; }
	grep -E '^clk_(pix|fab): ' $(@D)/$(patsubst $(TOP)_%.sdc,%,$(@F))_sdc.log

$(LIB014_HANDOFF_WORK)/func_project.tsv $(LIB014_HANDOFF_WORK)/shift_project.tsv: $(RELEASE41_SDC) $(ROUTED) $(HANDOFF_SPEF) \
    scripts/sdc_slacks.tcl flow/read_routed.tcl
	mkdir -p $(@D)
	$(TIMER_SESSION) SDC=$(RELEASE41_CONSTRAINTS)/$(TOP)_$(patsubst %_project.tsv,%,$(@F)).sdc SLACKS=$@ $(TIMER_RUN) scripts/sdc_slacks.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -5 $(@:.tsv=.log); exit 1; }

# CLOCK REPORT OF RELEASE 4.2
# Each mode and corner in a session of its own, from the hand-off SPEF and
# release 4.1's constraints, at the PDK's revision.
LIB014_CLOCKS := $(LIB014_DIR)/clocks/clocks_routed.txt
.PHONY: lib014-clocks
lib014-clocks: $(LIB014_CLOCKS)
	cat $<

$(LIB014_CLOCKS): $(LIB014_DEF) $(RELEASE41_SDC) flow/report_clocks.tcl flow/read_routed.tcl
	test -s $(LIB014_HANDOFF)/$(TOP)_slow.spef && test -s $(LIB014_HANDOFF)/$(TOP)_fast.spef \
	  || { echo "no hand-off SPEF of release 4.2 (make lib014-handoff)"; exit 1; }
	mkdir -p $(@D)
	rm -f $@.part
	for mode in func shift; do for corner in slow fast; do \
	  FLOW_SCRIPTS=$(CURDIR)/flow ODB=$(LIB014_RESULTS)/6_final.odb LIBERTY_SLOW="$(LIB014_SLOW_LIBS)" LIBERTY_FAST="$(LIB014_FAST_LIBS)" \
	    MODE=$$mode CORNERS=$$corner SPEF=$(LIB014_HANDOFF)/$(TOP)_$$corner.spef SDC=$(RELEASE41_CONSTRAINTS)/$(TOP)_$$mode.sdc \
	    CLOCK_REPORT=$(@D)/clocks_$${mode}_$$corner.txt \
	    $(PNR_RUN) flow/report_clocks.tcl > $(@D)/clocks_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(@D)/clocks_$${mode}_$$corner.log; exit 1; }; \
	  cat $(@D)/clocks_$${mode}_$$corner.txt >> $@.part; echo >> $@.part; \
	done; done
	mv $@.part $@

# TIMING WITH THE PLATFORM'S REVISION, AS INFORMATION
# Every endpoint's slack of the same layout and hand-off SPEF in the
# functional mode with the flow platform's cell Liberty (revision 0.1.3),
# which releases 4.0 and 4.1 were signed off with, and the worst setup at
# the slow corner and hold at the fast one. It is not a check of release
# 4.2; it fails only if the timer cannot run or its table is incomplete.
LIB014_TIMING_013 := $(LIB014_DIR)/timing_013
.PHONY: lib014-timing-013
lib014-timing-013: $(LIB014_DEF) $(RELEASE41_SDC) scripts/sdc_slacks.tcl scripts/slack_summary.py
	test -s $(LIB014_HANDOFF)/$(TOP)_slow.spef || { echo "no hand-off SPEF of release 4.2 (make lib014-handoff)"; exit 1; }
	mkdir -p $(LIB014_TIMING_013)
	FLOW_SCRIPTS=$(CURDIR)/flow DEF=$(LIB014_RESULTS)/6_final.def LEF_FILES="$(ROUTED_LEFS)" CORNERS="slow fast" \
	  LIBERTY_SLOW="$(VIEW_SLOW_LIBS)" LIBERTY_FAST="$(VIEW_FAST_LIBS)" \
	  SPEF_SLOW=$(LIB014_HANDOFF)/$(TOP)_slow.spef SPEF_FAST=$(LIB014_HANDOFF)/$(TOP)_fast.spef \
	  SDC=$(word 1,$(RELEASE41_SDC)) SLACKS=$(LIB014_TIMING_013)/func.tsv \
	  $(TIMER_RUN) scripts/sdc_slacks.tcl > $(LIB014_TIMING_013)/func.log 2>&1 || { tail -5 $(LIB014_TIMING_013)/func.log; exit 1; }
	python3 scripts/slack_summary.py $(LIB014_TIMING_013)/func.tsv | tee $(LIB014_TIMING_013)/summary.txt

# A table without the fast corner's hold rows must fail.
.PHONY: lib014-timing-013-fails
lib014-timing-013-fails: scripts/slack_summary.py
	test -s $(LIB014_TIMING_013)/func.tsv || { echo "no table (make lib014-timing-013)"; exit 1; }
	grep -v -P '^fast\thold\t' $(LIB014_TIMING_013)/func.tsv > $(LIB014_TIMING_013)/without_hold.tsv
	! python3 scripts/slack_summary.py $(LIB014_TIMING_013)/without_hold.tsv > $(LIB014_TIMING_013)/without_hold.txt 2>&1
	grep -q '^FAIL .*: no hold slack at the fast corner' $(LIB014_TIMING_013)/without_hold.txt
	@echo "the summary rejects a table without hold rows, as it must"

# PICTURES AND TABLE OF RELEASE 4.2
# The routed layout, and what the ECO changed against release 4.1's final
# DEF, with the table of changed cells. They never build their inputs.
.PHONY: lib014-picture lib014-picture-fails
lib014-picture:
	$(PICTURE_PYTHON) scripts/layout_picture.py $(LIB014_DEF) doc/layout-4.2.png \
	  --cells-lef $(CELLS_LEF) --macro-lef $(SRAM_LEF) --width 1000
	mkdir -p $(LIB014_DIR)/picture
	$(PICTURE_PYTHON) scripts/change_picture.py $(RELEASE41_DEF) $(LIB014_DEF) doc/eco-4.2.png \
	  --table $(LIB014_DIR)/picture/changes.tsv --cells-lef $(CELLS_LEF) --macro-lef $(SRAM_LEF) --width 1000

# Release 4.1's DEF against itself holds no change and must be refused.
lib014-picture-fails:
	mkdir -p $(LIB014_DIR)/picture
	! $(PICTURE_PYTHON) scripts/change_picture.py $(RELEASE41_DEF) $(RELEASE41_DEF) $(LIB014_DIR)/picture/same.png \
	  --table $(LIB014_DIR)/picture/same.tsv --cells-lef $(CELLS_LEF) --macro-lef $(SRAM_LEF) > $(LIB014_DIR)/picture/same.log 2>&1
	grep -q '^change_picture: no cell of .* differs from ' $(LIB014_DIR)/picture/same.log
	! test -f $(LIB014_DIR)/picture/same.png
	@echo "change_picture refuses two layouts without a change, as it must"

# SPARE CELLS KEPT
# Every spare cell of release 4.1, used or not, keeps its master, place and
# orientation in release 4.2, so the pool stays for later metal-only
# changes (review row L3).
.PHONY: lib014-check-spares-kept lib014-check-spares-kept-fails
lib014-check-spares-kept:
	python3 scripts/spares_kept.py $(RELEASE41_DEF) $(LIB014_DEF)

# A copy of release 4.2's DEF with one unused spare moved a site east must fail.
lib014-check-spares-kept-fails:
	mkdir -p $(LIB014_CHECKS_DIR)
	perl -pe 'if (!$$done && /^\s*-\s+spare_a0_nand2_3\s/) { s/\(\s*(\d+)\s+(\d+)\s*\)/"( " . ($$1 + 480) . " $$2 )"/e; $$done = 1 }' \
	  $(LIB014_DEF) > $(LIB014_CHECKS_DIR)/spare_moved.def
	! cmp -s $(LIB014_DEF) $(LIB014_CHECKS_DIR)/spare_moved.def
	! python3 scripts/spares_kept.py $(RELEASE41_DEF) $(LIB014_CHECKS_DIR)/spare_moved.def > $(LIB014_CHECKS_DIR)/spare_moved.txt
	grep -q '^FAIL spare spare_a0_nand2_3: ' $(LIB014_CHECKS_DIR)/spare_moved.txt
	@echo "the spare comparison rejects the moved spare, as it must"

# FAILING TWINS OF RELEASE 4.2
# Every check above on its bad input, in one target.
.PHONY: lib014-fails
lib014-fails: lib014-checks-fail lib014-handoff-fails lib014-timing-013-fails lib014-check-spares-kept-fails lib014-picture-fails
