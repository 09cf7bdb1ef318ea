SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
DECIM_TAPS ?= 11

include tools/flow.mk

TOP := mugwort_gl
DESIGN_FILE := design_148.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC_FUNC := constraints/mugwort_gl_func.sdc
SDC_SHIFT := constraints/mugwort_gl_shift.sdc

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_DIR := build/synth
FLOW_DIR ?= build/flow
NETLIST := $(SYNTH_DIR)/$(TOP).v

ORFS_RESULTS := $(CURDIR)/$(FLOW_DIR)/results/ihp-sg13g2/$(TOP)/base
ORFS_REPORTS := $(CURDIR)/$(FLOW_DIR)/reports/ihp-sg13g2/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
  NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) $(ORFS_TOOL_ARGS) $(ORFS_KEEP)
PLACED_DEF := $(FLOW_DIR)/$(TOP)_placed.def

.PHONY: FORCE all synth floorplan place cts route-global route final handoff signoff ci-flow check-placed check-floorplan check-floorplan-fails equiv-placed clean-flow

all: place

.DEFAULT_GOAL := all

# SYNTHESIS
synth: $(NETLIST)

# The tap count of the last synthesis is kept, so that another DECIM_TAPS
# on the command line synthesizes again.
$(SYNTH_DIR)/decim_taps.txt: FORCE
	mkdir -p $(SYNTH_DIR)
	echo $(DECIM_TAPS) | cmp -s - $@ || echo $(DECIM_TAPS) > $@

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SYNTH_DIR)/decim_taps.txt
	$(SYNTH_RUN) $(SYNTH_DIR) $(DECIM_TAPS) $(SDC_FUNC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	NETLIST=$(NETLIST) OUT=$(SYNTH_DIR)/cell_count.txt openroad -no_init -exit flow/count_cells.tcl > $(SYNTH_DIR)/cell_count.log
	cat $(SYNTH_DIR)/cell_count.txt

# FLOORPLAN
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

flow_setting = $(shell sed -n 's/^export $(1) ?*= //p' flow/config.mk)
CORE_ASPECT ?= $(call flow_setting,CORE_ASPECT)
STARTING_UTILIZATION := $(call flow_setting,CORE_UTILIZATION_TARGET)

$(FLOW_DIR)/core_size.mk: $(NETLIST) flow/core_size.tcl flow/config.mk
	mkdir -p $(FLOW_DIR)
	NETLIST=$(NETLIST) OUT=$@ PLACED_AREA_RATIO=$(call flow_setting,PLACED_AREA_RATIO) \
	  CORE_UTILIZATION_TARGET=$(STARTING_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) \
	  openroad -no_init -exit flow/core_size.tcl > $(FLOW_DIR)/core_size.log
	tail -1 $(FLOW_DIR)/core_size.log

$(ORFS_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $@

$(ORFS_RESULTS)/1_2_yosys.sdc: $(SDC_FUNC)
	mkdir -p $(ORFS_RESULTS)
	cp $(SDC_FUNC) $@

$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(FLOW_DIR)/core_size.mk \
    flow/config.mk flow/make_tracks.tcl flow/fastroute.tcl flow/macro_place.tcl flow/sram_column.tcl \
    flow/cut_rows.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(ORFS) do-1_synth do-floorplan

# PLACEMENT
place: $(PLACED_DEF) $(FLOW_DIR)/placed_timing.rpt

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb flow/pin_place.tcl flow/pin_order.tcl flow/def_pins.tcl flow/frozen_pins.tcl signoff/release-2.0.def \
    flow/scan_stitch.tcl flow/scan_trace.tcl flow/unit_regions.tcl \
    flow/write_drivers.tcl flow/bist_trunks.tcl flow/port_buffers.tcl flow/pre_resize.tcl flow/spares.tcl
	$(ORFS) do-place

$(PLACED_DEF): $(ORFS_RESULTS)/3_place.odb
	ODB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl

$(FLOW_DIR)/placed_timing.rpt: $(ORFS_RESULTS)/3_place.odb flow/report_timing.tcl
	ODB=$< REPORT=$@ SDC_FUNC_FILE=$(SDC_FUNC) $(PNR_RUN) flow/report_timing.tcl
	cat $@

# STAGE SLACKS
# The worst setup path of every arithmetic stage and of the SRAM, BIST,
# flow control and port paths, at the slow corner, on the layout under
# check (LAYOUT_ODB), with the endpoints that fail in each.
.PHONY: stage-slacks
stage-slacks:
	@$(layout_given)
	ODB=$(LAYOUT_ODB) SPEF=$(LAYOUT_SPEF) SDC_FUNC_FILE=$(SDC_FUNC) STAGES=$(STAGE_TABLE) REPORT=$(FLOW_DIR)/stage_slacks.txt \
	  $(PNR_RUN) scripts/stage_slacks.tcl > $(FLOW_DIR)/stage_slacks.log 2>&1 || { tail -5 $(FLOW_DIR)/stage_slacks.log; exit 1; }
	cat $(FLOW_DIR)/stage_slacks.txt

# CLOCK TREE AND GLOBAL ROUTE
cts: $(ORFS_RESULTS)/4_cts.odb

$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb flow/pre_cts.tcl flow/clock_gates.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/hold_repair.tcl flow/report_clocks.tcl \
    flow/spare_cells.tcl
	$(ORFS) do-cts

route-global: $(ORFS_RESULTS)/5_1_grt.odb

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb flow/post_global_route.tcl flow/hold_repair.tcl flow/fastroute.tcl flow/report_timing.tcl
	$(ORFS) do-5_1_grt
	cat $(ORFS_REPORTS)/5_1_grt_timing.rpt

# DETAILED ROUTE AND FILL
route: $(ORFS_RESULTS)/5_route.odb

$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb tools/route_repair.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO ON THE ROUTED LAYOUT
# Extraction and repair run in sessions of their own. The repaired layout
# is saved as 5_4_eco.odb. A second round extracts that layout and repairs
# what the first round's rerouted nets left, since the first round times
# them on estimates. The clock tree's power recovery follows, and its
# 5_6_clock_power.odb stands in for the density fill, which the block does
# not have, so the final report reads it.
ECO_DIR := $(FLOW_DIR)/eco
ECO_ENV = ECO_DIR=$(CURDIR)/$(ECO_DIR) ECO_DRC_REPORT=$(CURDIR)/$(ECO_DIR)/eco_drc.rpt SDC_FUNC_FILE=$(CURDIR)/$(SDC_FUNC) \
  ECO_INPUT=5_route ECO_OUTPUT=5_4_eco
ECO2_DIR := $(FLOW_DIR)/eco2
ECO2_ENV = ECO_DIR=$(CURDIR)/$(ECO2_DIR) ECO_DRC_REPORT=$(CURDIR)/$(ECO2_DIR)/eco_drc.rpt SDC_FUNC_FILE=$(CURDIR)/$(SDC_FUNC) \
  ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco

.PHONY: eco
eco: $(ORFS_RESULTS)/5_5_eco.odb

$(ECO_DIR)/slow.spef: $(ORFS_RESULTS)/5_route.odb flow/extract.tcl flow/config.mk
	mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract > $(ECO_DIR)/extract.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/extract.log; exit 1; }

$(ORFS_RESULTS)/5_4_eco.odb: $(ORFS_RESULTS)/5_route.odb $(ECO_DIR)/slow.spef flow/eco.tcl flow/eco_route.tcl flow/spare_cells.tcl flow/config.mk $(SDC_FUNC) tools/route_repair.tcl
	rm -f $@
	$(ECO_ENV) $(ECO_TOOL_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	cat $(ECO_DIR)/eco.rpt

$(ECO2_DIR)/slow.spef: $(ORFS_RESULTS)/5_4_eco.odb flow/extract.tcl flow/config.mk
	mkdir -p $(ECO2_DIR)
	$(ECO2_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract > $(ECO2_DIR)/extract.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/extract.log; exit 1; }

$(ORFS_RESULTS)/5_5_eco.odb: $(ORFS_RESULTS)/5_4_eco.odb $(ECO2_DIR)/slow.spef flow/eco.tcl flow/eco_route.tcl flow/spare_cells.tcl flow/config.mk $(SDC_FUNC) tools/route_repair.tcl
	rm -f $@
	$(ECO2_ENV) $(ECO_TOOL_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco > $(ECO2_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/eco.log; exit 1; }
	cat $(ECO2_DIR)/eco.rpt

# POWER RECOVERY IN THE CLOCK TREE
# The clock buffers are sized down where timing, slew and the limits allow,
# on the extraction of the second round's layout (flow/clock_power.tcl).
# Its 5_6_clock_power.odb stands in for the density fill.
ECO3_DIR := $(FLOW_DIR)/eco3
ECO3_ENV = ECO_DIR=$(CURDIR)/$(ECO3_DIR) ECO_DRC_REPORT=$(CURDIR)/$(ECO3_DIR)/eco_drc.rpt \
  SDC_FUNC_FILE=$(CURDIR)/$(SDC_FUNC) SDC_SHIFT_FILE=$(CURDIR)/$(SDC_SHIFT) ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_clock_power

# This stage spends slack up to small floors, so its extraction is sign-off's:
# OpenROAD's on the DEF, as for the hand-off SPEF (flow/handoff.mk). The
# router's own extraction of 5_5_eco.odb read 5% more wire capacitance and
# the slow corner's worst slack 0.07 ns lower than sign-off's.
ECO3_EXTRACTION := $(abspath $(ECO3_DIR))/extraction
ECO3_EXTRACTION_RESULTS := $(ECO3_EXTRACTION)/results/ihp-sg13g2/$(TOP)/base

$(ECO3_DIR)/slow.spef: $(ORFS_RESULTS)/5_5_eco.odb flow/write_def.tcl flow/write_db.tcl flow/extract.tcl flow/config.mk
	rm -f $(ECO3_DIR)/*.spef
	mkdir -p $(ECO3_EXTRACTION_RESULTS)
	ODB=$< DEF=$(ECO3_EXTRACTION)/5_5_eco.def $(PNR_RUN) flow/write_def.tcl > $(ECO3_EXTRACTION)/def.log 2>&1 \
	  || { tail -5 $(ECO3_EXTRACTION)/def.log; exit 1; }
	LEF_FILES="$(ROUTED_LEFS)" DEF=$(ECO3_EXTRACTION)/5_5_eco.def ODB=$(ECO3_EXTRACTION_RESULTS)/5_5_eco.odb \
	  $(TIMER_RUN) flow/write_db.tcl > $(ECO3_EXTRACTION)/database.log 2>&1 || { tail -5 $(ECO3_EXTRACTION)/database.log; exit 1; }
	ECO_DIR=$(abspath $(ECO3_DIR)) ECO_INPUT=5_5_eco $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO3_EXTRACTION) NUM_CORES=$(THREADS) OPENROAD_EXE=$$(command -v openroad) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  RUN_LOG_NAME_STEM=5_6_extract > $(ECO3_DIR)/extract.log 2>&1 || { tail -20 $(ECO3_DIR)/extract.log; exit 1; }

$(ORFS_RESULTS)/5_6_clock_power.odb: $(ORFS_RESULTS)/5_5_eco.odb $(ECO3_DIR)/slow.spef flow/clock_power.tcl flow/eco_route.tcl flow/spare_cells.tcl flow/config.mk $(SDC_FUNC) $(SDC_SHIFT) tools/route_repair.tcl
	rm -f $@
	$(ECO3_ENV) $(ECO_TOOL_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_power.tcl RUN_LOG_NAME_STEM=5_6_clock_power > $(ECO3_DIR)/clock_power.log 2>&1 \
	  || { tail -20 $(ECO3_DIR)/clock_power.log; exit 1; }
	tail -12 $(ECO3_DIR)/clock_power.rpt

# POWER RECOVERY IN THE DATA CELLS AND LAST TIMING ROUND
# Release 4.2's routed stages on the new layout. The data cells are sized
# down where every path through them keeps the floors below
# (flow/power_recovery.tcl), and a timing round (flow/timing_eco.tcl)
# mends by useful skew, sizing and hold delay what the extraction of the
# recovered layout shows under the ECO's margins. Each reads OpenROAD's
# extraction of the layout before it, as the clock tree's power recovery
# does, and each stage is redone when the content of its scripts or the
# values of its settings change (ROUTED_STAMPS), not their dates.
ROUTED_DIR := $(FLOW_DIR)/routed
ROUTED_STAMPS := $(ROUTED_DIR)/stamps
ROUTED_SDC_FUNC := constraints/$(TOP)_func.sdc
ROUTED_SDC_SHIFT := constraints/$(TOP)_shift.sdc

# Settings: the ECO's margins of flow/config.mk, release 4.2's floors of
# the power recovery, and release 4.2's bounds on moves, new cells and
# useful skew (runs/lib014-4.2.rst), but a resized cell may move 10 um
# instead of 5, since release 4.3 has no moved-cell goal and the first
# round on its layout moved one by 5.76 um. Cells on nets longer than 150 um keep
# their size, since the incremental route can lengthen such a net several
# times over (flow/power_recovery.tcl). Inverters and buffers of drive 2 keep
# their size, since on release 4.2's first trial 904 of them saved 0.02 mW
# together, and each resized cell routes its nets again.
ROUTED_SETTINGS = ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.03 POWER_SETUP_FLOOR=0.10 POWER_HOLD_FLOOR=0.08 POWER_NET_LIMIT=150 \
  ECO_FILL_WINDOW=10 ECO_MOVE_LIMIT=10 ECO_NEW_LIMIT=25 ECO_MAX_RESIZED=130 ECO_MAX_ADDED=200 \
  ECO_SKEW_CELLS="sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1" \
  ECO_SKEW_SLEW=0.16 ECO_SIZING_ROUNDS=3 ECO_HOLD_CELL=sg13g2_dlygate4sd1_1 ECO_SLEW_MARGIN=0.02 ECO_SLEW_BUFFER=sg13g2_buf_2 POWER_KEEP="sg13g2_inv_2 sg13g2_buf_2"
ROUTED_ENV = ECO_LIBS_SLOW="$(SLOW_LIBS)" ECO_LIBS_FAST="$(FAST_LIBS)" \
  ECO_SDC_FUNC="$(CURDIR)/$(ROUTED_SDC_FUNC)" ECO_SDC_SHIFT="$(CURDIR)/$(ROUTED_SDC_SHIFT)" \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FASTROUTE_TCL=$(CURDIR)/flow/fastroute.tcl FLOW_SCRIPTS=$(CURDIR)/flow \
  DONT_USE_CELLS="$(ROUTED_DONT_USE)" FILL_CELLS="$(ROUTED_FILL_CELLS)" \
  $(ROUTED_SETTINGS) $(ECO_TOOL_ENV)
# The flow's lists, as flow/config.mk gives them.
ROUTED_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
ROUTED_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTED_STAGE_FILES := scripts/spef_opens.py flow/eco_session.tcl flow/eco_route.tcl flow/spare_cells.tcl flow/fastroute.tcl \
  $(ROUTED_SDC_FUNC) $(ROUTED_SDC_SHIFT) tools/route_repair.tcl
ROUTED_EXTRACT_FILES := flow/write_def.tcl flow/write_db.tcl flow/extract.tcl flow/config.mk

# $(1) files, $(2) settings
define routed_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
$(ROUTED_STAMPS)/power.sha: FORCE
	$(call routed_stamp,flow/power_recovery.tcl $(ROUTED_STAGE_FILES),$(ROUTED_ENV) $(PNR_RUN))
$(ROUTED_STAMPS)/round.sha: FORCE
	$(call routed_stamp,flow/timing_eco.tcl $(ROUTED_STAGE_FILES),$(ROUTED_ENV) $(PNR_RUN))
$(ROUTED_STAMPS)/extract.sha: FORCE
	$(call routed_stamp,$(ROUTED_EXTRACT_FILES),$(ROUTED_LEFS))

# $(1) database of the router, $(2) folder: slow.spef and fast.spef of the
# DEF that the router writes, read into OpenROAD and extracted with the
# kit's rules.
define routed_extract
rm -rf $(2)/extraction $(2)/*.spef
mkdir -p $(abspath $(2))/extraction/results/ihp-sg13g2/$(TOP)/base
ODB=$(1) DEF=$(abspath $(2))/layout.def $(PNR_RUN) flow/write_def.tcl > $(2)/def.log 2>&1 || { tail -5 $(2)/def.log; exit 1; }
$(call routed_extract_def,$(abspath $(2))/layout.def,$(2))
endef

# $(1) DEF, $(2) folder: the same extraction of a DEF as it stands.
define routed_extract_def
mkdir -p $(abspath $(2))/extraction/results/ihp-sg13g2/$(TOP)/base
LEF_FILES="$(ROUTED_LEFS)" DEF=$(1) ODB=$(abspath $(2))/extraction/results/ihp-sg13g2/$(TOP)/base/layout.odb \
  $(TIMER_RUN) flow/write_db.tcl > $(2)/database.log 2>&1 || { tail -5 $(2)/database.log; exit 1; }
ECO_DIR=$(abspath $(2)) ECO_INPUT=layout $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(2))/extraction NUM_CORES=$(THREADS) OPENROAD_EXE=$$(command -v openroad) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
  RUN_LOG_NAME_STEM=extract > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
test -s $(2)/slow.spef && test -s $(2)/fast.spef
rm -rf $(2)/extraction $(2)/layout.def $(2)/nominal.spef
endef

# $(1) script, $(2) start database, $(3) folder of its extraction, $(4) this
# stage's folder. Nets that the extraction shows open are routed again.
define routed_stage
rm -f $(4)/eco.odb
mkdir -p $(4)
python3 scripts/spef_opens.py $(3)/slow.spef $(4)/open_nets.txt
$(ROUTED_ENV) ECO_OPEN_NETS=$(abspath $(4))/open_nets.txt ECO_START_ODB=$(abspath $(2)) ECO_SPEF_SLOW=$(abspath $(3))/slow.spef ECO_SPEF_FAST=$(abspath $(3))/fast.spef \
  ECO_REPORT=$(abspath $(4))/eco.rpt ECO_DRC_REPORT=$(abspath $(4))/eco_drc.rpt ECO_OUT_ODB=$(abspath $(4))/eco.odb.new \
  $(PNR_RUN) $(1) > $(4)/eco.log 2>&1 || { tail -20 $(4)/eco.log; exit 1; }
mv $(4)/eco.odb.new $(4)/eco.odb
grep -E '^(== |func_|shift_|resized|fill|nets|cells|  sg13g2|  inserted|sizing|sizes)' $(4)/eco.rpt
endef

# A small SPEF with one whole net and one whose second load hangs off a
# resistor that reaches no other node must give exactly the second net,
# and a resistor line cut short must stop the script.
.PHONY: check-spef-opens-fails
check-spef-opens-fails: scripts/spef_opens.py
	bad=$$(mktemp -d); trap 'rm -rf $$bad' EXIT; \
	printf '%s\n' '*SPEF "IEEE 1481-1998"' '*NAME_MAP' '*1 whole' '*2 broken' '*3 u1' '*4 u2' '*5 u3' \
	  '*D_NET *1 0.01' '*CONN' '*I *3:Y O' '*I *4:A I' '*RES' '1 *3:Y *1:1 1.0' '2 *1:1 *4:A 1.0' '*END' \
	  '*D_NET *2 0.01' '*CONN' '*I *3:Z O' '*I *4:B I' '*I *5:A I' '*RES' '1 *3:Z *2:1 1.0' '2 *2:1 *4:B 1.0' \
	  '3 *5:A *2:9 1.0' '*END' > $$bad/cut.spef; \
	python3 scripts/spef_opens.py $$bad/cut.spef $$bad/open.txt | tee $$bad/open.log; \
	[ "$$(cat $$bad/open.txt)" = "broken" ] || { echo "the cut net was not found alone"; exit 1; }; \
	grep -q '^open broken: 1 pin(s) cut off, first u3:A$$' $$bad/open.log; \
	sed 's/^2 \*1:1 \*4:A 1.0$$/2 *1:1 *4:A/' $$bad/cut.spef > $$bad/short.spef; \
	! python3 scripts/spef_opens.py $$bad/short.spef $$bad/short.txt > $$bad/short.log 2>&1; \
	grep -q 'resistor line with 3 fields' $$bad/short.log; \
	echo "spef_opens finds the cut net and refuses a short line, as it must"

# A net in two branches, spliced from a copy in path order, must pass, and
# from a copy that lost a wire segment or a via must stop the script.
.PHONY: check-splice-wires-fails
check-splice-wires-fails: scripts/splice_wires.py
	bad=$$(mktemp -d); trap 'rm -rf $$bad' EXIT; \
	printf '%s\n' 'NETS 1 ;' '    - tie ( t L_LO ) ( g A ) + USE SIGNAL' \
	  '      + ROUTED Metal2 ( 100 500 ) RECT ( 10 10 15 60 )' '      NEW Metal2 ( 100 500 ) ( * 900 )' \
	  '      NEW Metal3 ( 100 900 ) ( 600 * )' '      NEW Metal2 ( 100 900 ) Via2_YX' '      NEW Metal2 ( 600 900 ) Via2_YX' \
	  '      NEW Metal1 ( 100 500 ) Via1_XY' '      NEW Metal1 ( 600 900 ) Via1_XY ;' 'END NETS' > $$bad/layout.def; \
	printf '%s\n' 'NETS 1 ;' '    - tie ( t L_LO ) ( g A ) + USE SIGNAL' \
	  '      + ROUTED Metal1 ( 100 500 ) Via1_XY ( * 900 ) Via2_YX ( 600 * ) Via2_YX Via1_XY ;' 'END NETS' > $$bad/ordered.def; \
	echo tie > $$bad/nets.txt; \
	python3 scripts/splice_wires.py $$bad/layout.def $$bad/ordered.def $$bad/nets.txt $$bad/good.def; \
	grep -q 'NEW Metal2 ( 100 500 ) RECT ( 10 10 15 60 ) ;' $$bad/good.def || { echo "the patch was not kept"; exit 1; }; \
	sed 's/( \* 900 )/( * 800 )/' $$bad/ordered.def > $$bad/short.def; \
	! python3 scripts/splice_wires.py $$bad/layout.def $$bad/short.def $$bad/nets.txt $$bad/short_out.def > $$bad/short.log 2>&1; \
	grep -q 'do not cover the same shapes' $$bad/short.log; \
	sed 's/ Via2_YX Via1_XY ;/ Via1_XY ;/' $$bad/ordered.def > $$bad/novia.def; \
	! python3 scripts/splice_wires.py $$bad/layout.def $$bad/novia.def $$bad/nets.txt $$bad/novia_out.def > $$bad/novia.log 2>&1; \
	cat $$bad/novia.log; \
	echo "splice_wires keeps the patches of a whole copy and refuses a copy short of a wire or a via, as it must"

ROUTED_START := $(ROUTED_DIR)/start
ROUTED_POWER := $(ROUTED_DIR)/power
ROUTED_ROUND := $(ROUTED_DIR)/round

$(ROUTED_START)/slow.spef: $(ORFS_RESULTS)/5_6_clock_power.odb $(ROUTED_STAMPS)/extract.sha
	$(call routed_extract,$<,$(ROUTED_START))

$(ROUTED_POWER)/eco.odb: $(ROUTED_START)/slow.spef $(ROUTED_STAMPS)/power.sha
	$(call routed_stage,flow/power_recovery.tcl,$(ORFS_RESULTS)/5_6_clock_power.odb,$(ROUTED_START),$(ROUTED_POWER))

$(ROUTED_POWER)/slow.spef: $(ROUTED_POWER)/eco.odb $(ROUTED_STAMPS)/extract.sha
	$(call routed_extract,$<,$(ROUTED_POWER))

$(ROUTED_ROUND)/eco.odb: $(ROUTED_POWER)/slow.spef $(ROUTED_STAMPS)/round.sha
	$(call routed_stage,flow/timing_eco.tcl,$(ROUTED_POWER)/eco.odb,$(ROUTED_POWER),$(ROUTED_ROUND))

# HOLD MARGIN MEASUREMENT
# Hold slack of every endpoint at the fast corner on the routed layout,
# from the placement estimate and from the kit's extraction, by endpoint
# class. It sets HOLD_SLACK_MARGIN and FUNCTIONAL_HOLD_MARGIN.
.PHONY: hold-correlation
hold-correlation: $(ORFS_RESULTS)/5_route.odb $(ECO_DIR)/slow.spef scripts/hold_correlation.tcl scripts/hold_correlation.py
	for mode in func shift; do \
	  ODB=$(ORFS_RESULTS)/5_route.odb SDC=constraints/$(TOP)_$$mode.sdc LIBERTY="$(FAST_LIBS)" SPEF=$(ECO_DIR)/fast.spef \
	    RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl SLACKS=$(FLOW_DIR)/hold_$$mode.tsv \
	    $(PNR_RUN) scripts/hold_correlation.tcl > $(FLOW_DIR)/hold_$$mode.log 2>&1 || { tail -5 $(FLOW_DIR)/hold_$$mode.log; exit 1; }; \
	done
	python3 scripts/hold_correlation.py $(FLOW_DIR)/hold_func.tsv $(FLOW_DIR)/hold_shift.tsv

# FINAL DATABASE AND GDS
# The final report writes the database, the DEF, the netlist and the SPEF.
# Sign-off reads the DEF, since it cannot read the router's database.
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds

final: $(FINAL_DEF) $(FINAL_GDS)

# WIRE ORDER OF THE FINAL DEF
# A spare tie net of a routed trial came out of the router with every shape
# joined, as LVS and the router's own check found, but its extraction cut
# its loads off at a stacked via, in the flow and in sign-off alike. Each
# net that the final DEF's extraction shows open takes the same shapes in
# the path order that OpenROAD's database rebuilds from them, and keeps its
# patch rectangles (scripts/splice_wires.py stops if any shape differs).
# The extraction of the result must show no open net. Where none is open
# the DEF stays as it is.
ROUTED_FINAL := $(ROUTED_DIR)/final

$(ORFS_RESULTS)/6_final.def: $(ROUTED_ROUND)/eco.odb flow/order_wires.py scripts/splice_wires.py scripts/spef_opens.py
	cp $(ROUTED_ROUND)/eco.odb $(ORFS_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	rm -rf $(ROUTED_FINAL)
	mkdir -p $(ROUTED_FINAL)
	$(call routed_extract_def,$(ORFS_RESULTS)/6_final.def,$(ROUTED_FINAL))
	python3 scripts/spef_opens.py $(ROUTED_FINAL)/slow.spef $(ROUTED_FINAL)/open_nets.txt
	LEF_FILES="$(ROUTED_LEFS)" DEF=$(ORFS_RESULTS)/6_final.def OUT=$(abspath $(ROUTED_FINAL))/ordered.def \
	  openroad -no_init -python -exit flow/order_wires.py > $(ROUTED_FINAL)/ordered.log 2>&1 \
	  || { tail -5 $(ROUTED_FINAL)/ordered.log; exit 1; }
	python3 scripts/splice_wires.py $(ORFS_RESULTS)/6_final.def $(ROUTED_FINAL)/ordered.def \
	  $(ROUTED_FINAL)/open_nets.txt $(ROUTED_FINAL)/spliced.def
	rm $(ROUTED_FINAL)/ordered.def
	$(call routed_extract_def,$(abspath $(ROUTED_FINAL))/spliced.def,$(ROUTED_FINAL)/check)
	python3 scripts/spef_opens.py $(ROUTED_FINAL)/check/slow.spef $(ROUTED_FINAL)/check/open_nets.txt
	test ! -s $(ROUTED_FINAL)/check/open_nets.txt || { echo "open nets remain in the spliced DEF"; exit 1; }
	mv $(ROUTED_FINAL)/spliced.def $(ORFS_RESULTS)/6_final.def

$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds

$(FINAL_DEF): $(ORFS_RESULTS)/6_final.def
	cp $< $@

$(FINAL_GDS): $(ORFS_RESULTS)/6_final.gds
	cp $< $@

# HAND-OFF VIEWS
include flow/handoff.mk

# SIGN-OFF RUN
# Every check of the sign-off command on the layout rebuilt from the RTL,
# then the project's own checks on it, named in SIGNOFF_SCRIPTS as make
# targets. A failure of any fails the target, but all always run.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_SCRIPTS ?= checks check-handoff-spef power-second-draw
SIGNOFF_FLAGS ?=

signoff: $(FINAL_DEF) $(FINAL_GDS) $(NETLIST) handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	for target in $(SIGNOFF_SCRIPTS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# SECOND DRAW OF THE WORKLOAD
# Sign-off's own power check on the same layout, with the workload's random
# data drawn from seed 2 instead of the bench's default of 1. The goal of
# 43.1 mW holds for the locked draw; this figure is reported beside it.
POWER_DRAW_OUT ?= build/signoff/draw2
POWER_DRAW ?= +test=workload +seed=2

.PHONY: power-second-draw
power-second-draw:
	test -s $(FINAL_DEF) || { echo "no final DEF in $(FLOW_DIR) (make final)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --only power -D draw="$(POWER_DRAW)" --out $(POWER_DRAW_OUT)
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print("second draw (%s): power_mw %.3f" % (sys.argv[2], figures["power_mw"]))' $(POWER_DRAW_OUT)/report.json "$(POWER_DRAW)"

# CHECKS
ci-flow: place check-placed check-floorplan check-floorplan-fails equiv-placed

check-placed: $(PLACED_DEF)
	DEF=$(PLACED_DEF) SDC_FILES="$(SDC_FUNC) $(SDC_SHIFT)" openroad -no_init -threads $(THREADS) -exit flow/check_placed.tcl 2>&1 | tee $(FLOW_DIR)/check_placed.log

check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) CHAINS=$(ORFS_RESULTS)/scan_chains.tsv \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl
	ODB=$(ORFS_RESULTS)/2_floorplan.odb TARGET="$(STARTING_UTILIZATION) 1" $(PNR_RUN) scripts/utilization.tcl | tail -1

# Copies of the placed layout with S1 turned over, and with two north pins
# swapped, must fail the check.
check-floorplan-fails: $(PLACED_DEF)
	sed -E '/g_slot\\\[1\\\]\.u_sram\.u_macro RM_/ s/\) N /) FS /' $(PLACED_DEF) > $(FLOW_DIR)/flipped.def
	! cmp -s $(PLACED_DEF) $(FLOW_DIR)/flipped.def
	! DEF=$(FLOW_DIR)/flipped.def CHAINS=$(ORFS_RESULTS)/scan_chains.tsv \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/flipped_check.log 2>&1
	grep -q "^S1 orientation .* FAIL" $(FLOW_DIR)/flipped_check.log
	@echo "check_floorplan rejects the flipped macro, as it must"
	awk '/^ *- ahb_hwdata\[0\] \+ NET/ { first = NR } /^ *- ahb_hwdata\[1\] \+ NET/ { second = NR } \
	  { line[NR] = $$0 } END { a = line[first + 3]; line[first + 3] = line[second + 3]; line[second + 3] = a; \
	  for (k = 1; k <= NR; k++) print line[k] }' $(PLACED_DEF) > $(FLOW_DIR)/swapped.def
	! cmp -s $(PLACED_DEF) $(FLOW_DIR)/swapped.def
	! DEF=$(FLOW_DIR)/swapped.def CHAINS=$(ORFS_RESULTS)/scan_chains.tsv \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/swapped_check.log 2>&1
	grep -q "^pin order on the north edge .* FAIL" $(FLOW_DIR)/swapped_check.log
	@echo "check_floorplan rejects two north pins out of order, as it must"

# The netlist after placement, scan included, against the RTL.
equiv-placed: $(ORFS_RESULTS)/3_place.odb $(NETLIST)
	$(EQUIV_PLACED)

clean-flow:
	rm -rf $(FLOW_DIR)

# SIMULATION, BENCH AND SIGN-OFF

SIGNOFF_CONFIG := signoff/mugwort_gl_compact_lib014.toml
BENCH_DIR := build/signoff_bench

.PHONY: bench mutants early ci ci-bench

# The testbench on the RTL, as the sign-off command runs it.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BENCH_DIR)

# Coverage and mutants on the RTL.
mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff_mutants

# Constraints and taps on the placed layout, every mode and corner.
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BENCH_DIR)

# RTL CHECKS OF THE SKIP RULES
# The rules on the model, the knee's and the re-check's early tests, ratio
# stages, skipped neighbour and gate probes, and the block against release
# 4.1's RTL with its directed segments, each with its failing twin.
SKIP_CHECKS := check-skip-rules check-knee-skip-test check-knee-minimum check-knee-skip-probes \
  check-recheck-skip-test check-recheck-ratio-sweep check-recheck-neighbour check-recheck-skip-probe check-rtl-equivalence
.PHONY: check-skip
check-skip:
	mkdir -p $(CHECKS_DIR)
	status=0; for target in $(SKIP_CHECKS) $(addsuffix -fails,$(SKIP_CHECKS)) check-rtl-equivalence-hits-fails \
	  check-rtl-equivalence-skip-fails check-rtl-equivalence-plants-fails skip-counts-fails; do \
	  $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/skip_$$target.log 2>&1 && echo "pass $$target" \
	    || { status=1; echo "FAIL $$target"; tail -5 $(CHECKS_DIR)/skip_$$target.log; }; \
	done; exit $$status

# The whole continuous integration: bench, mutants and coverage, the flow
# through global placement with its checks and equivalence proof, the early
# sign-off run on the placed layout, the field-start wait at both clock
# ratios, the RTL checks of the skip rules with their failing twins
# (check-skip), and the failing twin of the open-net finder of the routed
# stages.
ci: ci-bench ci-flow early check-transfer-margin check-skip check-spef-opens-fails check-splice-wires-fails
	@echo "ci: $(words $^) passed, 0 failed"

# PROJECT CHECKS
include scripts/checks.mk
include tests/equivalence/equivalence.mk
include tests/gaps/gaps.mk
include tests/transfer/transfer.mk
include tests/knee/knee.mk
include scripts/seams.mk
include tools/proofs.mk
include tests/skip/skip.mk
include tests/recheck/recheck.mk
include tests/survivors/survivors.mk
include tests/snapshot_reset/snapshot_reset.mk
include scripts/bench_compare.mk

# LAYOUT PICTURE AND INTEGRATION TABLES
include scripts/picture.mk

# POWER BY UNIT AND STAGE
include scripts/power.mk
