# The views are built from the results folder HANDOFF_FROM, which holds the
# final database as 6_final.odb, .def and .v, and from the GDS in
# HANDOFF_GDS. A later release's results folder serves as well as the
# flow's own.
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_FROM ?= $(ORFS_RESULTS)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_WORK ?= $(FLOW_DIR)/handoff_checks
CLOCKS_ROUTED ?= $(FLOW_DIR)/clocks_routed.txt

# Every view and every timing of the hand-off reads the PDK's cell and SRAM
# Liberty (cells at revision 0.1.4), which sign-off reads too.
VIEW_SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
VIEW_FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
ROUTED_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
ROUTED := $(HANDOFF_FROM)/6_final.def
HANDOFF_SPEF := $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef
ROUTED_SESSION = FLOW_SCRIPTS=$(CURDIR)/flow ODB=$(HANDOFF_FROM)/6_final.odb \
  LIBERTY_SLOW="$(VIEW_SLOW_LIBS)" LIBERTY_FAST="$(VIEW_FAST_LIBS)"

# The port budgets are resolved and compared in the timer that sign-off
# uses, on the routed DEF. The reference pins that the router's own timer
# picks moved port slacks there by up to 5.7 ps.
TIMER_RUN = openroad -no_init -threads 1 -exit
TIMER_SESSION = FLOW_SCRIPTS=$(CURDIR)/flow DEF=$(ROUTED) LEF_FILES="$(ROUTED_LEFS)" CORNERS="slow fast" \
  LIBERTY_SLOW="$(VIEW_SLOW_LIBS)" LIBERTY_FAST="$(VIEW_FAST_LIBS)" SPEF_SLOW=$(word 1,$(HANDOFF_SPEF)) SPEF_FAST=$(word 2,$(HANDOFF_SPEF))
VIEW_RUN = sta -no_init -exit

HANDOFF := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef _slow.lib _fast.lib .v _func.sdc _shift.sdc) $(HANDOFF_SPEF)
HANDOFF_CHECKS := check-handoff-sdc check-handoff-lef check-handoff-lef-pins check-handoff-lef-frozen
HANDOFF_FAILS := $(addsuffix -fails,$(HANDOFF_CHECKS) check-handoff-lef-same check-handoff-spef)

# The block keeps release 2.0's pins and outline, which were frozen at RTL
# freeze, as they are.
REFERENCE_PINS_LEF ?= signoff/release-2.0.lef
FROZEN_LEF ?= signoff/release-2.0.lef

# A later release whose LEF must not change names the earlier LEF.
ifdef REFERENCE_LEF
HANDOFF_CHECKS += check-handoff-lef-same
endif

.PHONY: handoff handoff-fails handoff-table clocks-routed $(HANDOFF_CHECKS) check-handoff-lef-same check-handoff-spef \
  check-handoff-lef-pins \
  $(HANDOFF_FAILS)

handoff: $(HANDOFF) $(HANDOFF_CHECKS)

handoff-fails: $(HANDOFF_FAILS)

# SOURCE OF THE VIEWS
# Another results folder or GDS than last time rebuilds every view, whatever
# the dates of their files.
HANDOFF_SOURCE := $(HANDOFF_WORK)/source.txt

$(HANDOFF_SOURCE): FORCE
	mkdir -p $(HANDOFF_WORK)
	printf '%s\n' $(abspath $(HANDOFF_FROM) $(HANDOFF_GDS)) | cmp -s - $@ \
	  || printf '%s\n' $(abspath $(HANDOFF_FROM) $(HANDOFF_GDS)) > $@

# LAYOUT AND NETLIST
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS) $(HANDOFF_SOURCE)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(ROUTED) $(HANDOFF_SOURCE)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FROM)/6_final.v $@

# PARASITICS
# The routed DEF is extracted as sign-off extracts it, with the kit's rules
# and a SPEF for each corner, by flow/extract.tcl under the stock flow's run
# target. The script reads 5_route.odb of its results folder, where the DEF
# is saved as a database for it.
# Both steps run in OpenROAD, not in the router. The router's extraction of
# its own database of release 1.0 had 4% more capacitance than sign-off's,
# while OpenROAD's on the DEF gave sign-off's SPEF to the byte.
EXTRACTION_DIR := $(abspath $(HANDOFF_WORK))/extraction
EXTRACTION_RESULTS := $(EXTRACTION_DIR)/results/ihp-sg13g2/$(TOP)/base
EXTRACTION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(EXTRACTION_DIR) NUM_CORES=$(THREADS) OPENROAD_EXE=$$(command -v openroad)

$(EXTRACTION_DIR)/slow.spef $(EXTRACTION_DIR)/fast.spef &: $(ROUTED) $(HANDOFF_SOURCE) flow/write_db.tcl flow/extract.tcl \
    flow/config.mk
	rm -f $(EXTRACTION_DIR)/*.spef $(EXTRACTION_RESULTS)/5_route.odb
	mkdir -p $(EXTRACTION_RESULTS)
	LEF_FILES="$(ROUTED_LEFS)" DEF=$(ROUTED) ODB=$(EXTRACTION_RESULTS)/5_route.odb \
	  $(TIMER_RUN) flow/write_db.tcl > $(EXTRACTION_DIR)/database.log 2>&1 || { tail -5 $(EXTRACTION_DIR)/database.log; exit 1; }
	ECO_DIR=$(EXTRACTION_DIR) ECO_INPUT=5_route $(EXTRACTION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=handoff_extract \
	  > $(EXTRACTION_DIR)/extract.log 2>&1 || { tail -20 $(EXTRACTION_DIR)/extract.log; exit 1; }
	grep -E 'RCX-0045|^extraction: ' $(EXTRACTION_DIR)/extract.log

$(HANDOFF_DIR)/$(TOP)_%.spef: $(EXTRACTION_DIR)/%.spef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# HAND-OFF SPEF AGAINST SIGN-OFF'S
# Once sign-off has run on the same layout, each corner's SPEF must be the
# one that sign-off timed.
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics

check-handoff-spef: $(HANDOFF_SPEF) scripts/compare_spef.py
	python3 scripts/compare_spef.py $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(word 1,$(HANDOFF_SPEF))
	python3 scripts/compare_spef.py $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef $(word 2,$(HANDOFF_SPEF))

# A slow SPEF with nominal capacitance must fail.
check-handoff-spef-fails: $(HANDOFF_SPEF) scripts/compare_spef.py
	mkdir -p $(HANDOFF_WORK)
	sed 's/^\*C_UNIT 1\.12 PF$$/*C_UNIT 1 PF/' $(word 1,$(HANDOFF_SPEF)) > $(HANDOFF_WORK)/nominal.spef
	! cmp -s $(word 1,$(HANDOFF_SPEF)) $(HANDOFF_WORK)/nominal.spef
	! python3 scripts/compare_spef.py $(word 1,$(HANDOFF_SPEF)) $(HANDOFF_WORK)/nominal.spef > $(HANDOFF_WORK)/nominal_spef.txt
	grep '^FAIL hand-off line [0-9]*: \*C_UNIT 1 PF' $(HANDOFF_WORK)/nominal_spef.txt
	@echo "the SPEF comparison rejects the nominal capacitance, as it must"

# ABSTRACT
$(HANDOFF_DIR)/$(TOP).lef: $(ROUTED) $(HANDOFF_SOURCE) flow/write_views.tcl
	mkdir -p $(HANDOFF_DIR)
	ODB=$(HANDOFF_FROM)/6_final.odb LEF=$@ LIBERTY_FILES="$(SLOW_LIBS)" \
	  $(PNR_RUN) flow/write_views.tcl > $(HANDOFF_DIR)/lef.log
	tail -1 $(HANDOFF_DIR)/lef.log

# CONSTRAINTS
# Each mode's constraints with the port budgets resolved on the routed
# layout, so that they no longer source the sign-off helper.
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(ROUTED) $(HANDOFF_SPEF) flow/write_sdc.tcl flow/read_routed.tcl
	mkdir -p $(HANDOFF_DIR)
	$(TIMER_SESSION) SDC=$< HANDOFF_SDC=$@ $(TIMER_RUN) flow/write_sdc.tcl > $(HANDOFF_DIR)/$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$*_sdc.log; exit 1; }
	grep -E '^clk_(pix|fab): ' $(HANDOFF_DIR)/$*_sdc.log

# TIMING VIEWS
# The timing views are read from a copy of the functional constraints
# without the port drivers, which would otherwise count into every arc.
$(HANDOFF_DIR)/views.sdc: $(SDC_FUNC)
	mkdir -p $(HANDOFF_DIR)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(TOP)_slow.lib: LIBERTY_FILES = $(VIEW_SLOW_LIBS)
$(HANDOFF_DIR)/$(TOP)_fast.lib: LIBERTY_FILES = $(VIEW_FAST_LIBS)
$(HANDOFF_DIR)/$(TOP)_%.lib: $(ROUTED) $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/views.sdc flow/write_views.tcl
	ODB=$(HANDOFF_FROM)/6_final.odb SDC=$(HANDOFF_DIR)/views.sdc SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	  CORNER=$* LIBERTY=$@ LIBERTY_FILES="$(LIBERTY_FILES)" $(PNR_RUN) flow/write_views.tcl > $(HANDOFF_DIR)/$*.log

# HAND-OFF SDC AGAINST THE PROJECT'S CONSTRAINTS
# Every endpoint's slack, both corners loaded, from the project's
# constraints and from the hand-off SDC of each mode must agree within
# half a picosecond.
$(HANDOFF_WORK)/%_project.tsv: constraints/$(TOP)_%.sdc $(ROUTED) $(HANDOFF_SPEF) scripts/sdc_slacks.tcl flow/read_routed.tcl
	mkdir -p $(HANDOFF_WORK)
	$(TIMER_SESSION) SDC=$< SLACKS=$@ $(TIMER_RUN) scripts/sdc_slacks.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

$(HANDOFF_WORK)/%_handoff.tsv: $(HANDOFF_DIR)/$(TOP)_%.sdc $(ROUTED) $(HANDOFF_SPEF) scripts/sdc_slacks.tcl flow/read_routed.tcl
	mkdir -p $(HANDOFF_WORK)
	$(TIMER_SESSION) SDC=$< SLACKS=$@ $(TIMER_RUN) scripts/sdc_slacks.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

check-handoff-sdc: $(foreach mode,func shift,$(HANDOFF_WORK)/$(mode)_project.tsv $(HANDOFF_WORK)/$(mode)_handoff.tsv)
	status=0; for mode in func shift; do \
	  python3 scripts/compare_slacks.py $$mode $(HANDOFF_WORK)/$${mode}_project.tsv $(HANDOFF_WORK)/$${mode}_handoff.tsv \
	    || status=1; \
	done; exit $$status

# A hand-off SDC whose video input budget is 0.1 ns longer must fail.
$(HANDOFF_WORK)/broken_func.sdc: $(HANDOFF_DIR)/$(TOP)_func.sdc
	mkdir -p $(HANDOFF_WORK)
	sed 's/-max 3.3 \$$video_in$$/-max 3.4 $$video_in/' $< > $@
	! cmp -s $< $@

$(HANDOFF_WORK)/broken_slacks.tsv: $(HANDOFF_WORK)/broken_func.sdc $(ROUTED) $(HANDOFF_SPEF) scripts/sdc_slacks.tcl
	$(TIMER_SESSION) SDC=$< SLACKS=$@ $(TIMER_RUN) scripts/sdc_slacks.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

check-handoff-sdc-fails: $(HANDOFF_WORK)/func_project.tsv $(HANDOFF_WORK)/broken_slacks.tsv
	! python3 scripts/compare_slacks.py broken $^ > $(HANDOFF_WORK)/broken_compare.txt
	grep -E '^  FAIL [0-9]+ endpoint slacks differ' $(HANDOFF_WORK)/broken_compare.txt
	grep -qE '^  FAIL (fast|slow) setup clk_pix ' $(HANDOFF_WORK)/broken_compare.txt
	@echo "the comparison rejects the changed video input budget, as it must"

# LEF AGAINST THE ROUTED DEF
check-handoff-lef: $(HANDOFF_DIR)/$(TOP).lef $(ROUTED) scripts/check_lef.py
	python3 scripts/check_lef.py $< $(ROUTED) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# A LEF whose vout_valid pin is moved to Metal4 must fail.
check-handoff-lef-fails: $(HANDOFF_DIR)/$(TOP).lef $(ROUTED) scripts/check_lef.py
	mkdir -p $(HANDOFF_WORK)
	sed '/^  PIN vout_valid$$/,/^  END vout_valid$$/ s/LAYER Metal[0-9]/LAYER Metal4/' $< > $(HANDOFF_WORK)/broken.lef
	! cmp -s $< $(HANDOFF_WORK)/broken.lef
	! python3 scripts/check_lef.py $(HANDOFF_WORK)/broken.lef $(ROUTED) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  > $(HANDOFF_WORK)/broken_lef.txt
	grep '^FAIL pin vout_valid' $(HANDOFF_WORK)/broken_lef.txt
	@echo "the LEF check rejects the moved pin, as it must"

# LEF AGAINST AN EARLIER RELEASE'S
# A release that moves no pin, outline or obstruction hands off the LEF of
# the release before it, named by REFERENCE_LEF.
check-handoff-lef-same: $(HANDOFF_DIR)/$(TOP).lef scripts/compare_lef.py scripts/check_lef.py
	test -n "$(REFERENCE_LEF)" || { echo "REFERENCE_LEF names no LEF to compare with"; exit 1; }
	python3 -B scripts/compare_lef.py $(REFERENCE_LEF) $<

# A copy with vout_valid moved one pitch north must fail.
check-handoff-lef-same-fails: $(HANDOFF_DIR)/$(TOP).lef scripts/compare_lef.py scripts/check_lef.py
	mkdir -p $(HANDOFF_WORK)
	perl -pe 'if (/^  PIN vout_valid$$/ .. /^  END vout_valid$$/) { s/^(\s*RECT\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)/sprintf("%s%.3f%s%.3f", $$1, $$2 + 0.84, $$3, $$4 + 0.84)/e }' \
	  $< > $(HANDOFF_WORK)/moved.lef
	! cmp -s $< $(HANDOFF_WORK)/moved.lef
	! python3 -B scripts/compare_lef.py $< $(HANDOFF_WORK)/moved.lef > $(HANDOFF_WORK)/moved_lef.txt
	grep '^FAIL pin vout_valid' $(HANDOFF_WORK)/moved_lef.txt
	@echo "the LEF comparison rejects the moved pin, as it must"

# PINS AGAINST THE RELEASE WHOSE ORDER THEY KEEP
# Each signal pin's direction, layer, shape, edge and place in the order
# along its edge must equal the reference's, and the supply straps their
# layer and width. Positions, the outline, antenna figures and obstructions
# follow the layout and are listed.
check-handoff-lef-pins: $(HANDOFF_DIR)/$(TOP).lef $(REFERENCE_PINS_LEF) scripts/compare_lef_order.py scripts/compare_lef.py scripts/check_lef.py
	python3 -B scripts/compare_lef_order.py $(REFERENCE_PINS_LEF) $< | tee $(HANDOFF_DIR)/lef_pins.txt

# A copy with the shapes of ahb_hwdata[0] and ahb_hwdata[1] swapped must fail.
check-handoff-lef-pins-fails: $(HANDOFF_DIR)/$(TOP).lef scripts/compare_lef_order.py
	mkdir -p $(HANDOFF_WORK)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  pins = [re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S) for name in ("ahb_hwdata[0]", "ahb_hwdata[1]")]; \
	  rects = [re.findall(r"RECT [^;]*;", pin.group(0)) for pin in pins]; \
	  first = pins[0].group(0).replace(rects[0][0], rects[1][0]); second = pins[1].group(0).replace(rects[1][0], rects[0][0]); \
	  sys.stdout.write(text.replace(pins[0].group(0), first).replace(pins[1].group(0), second))' $< > $(HANDOFF_WORK)/swapped_pins.lef
	! cmp -s $< $(HANDOFF_WORK)/swapped_pins.lef
	! python3 -B scripts/compare_lef_order.py $(REFERENCE_PINS_LEF) $(HANDOFF_WORK)/swapped_pins.lef > $(HANDOFF_WORK)/swapped_pins.txt
	grep '^FAIL pin ahb_hwdata' $(HANDOFF_WORK)/swapped_pins.txt
	@echo "the pin comparison rejects the two pins out of order, as it must"

# PINS AND OUTLINE AGAINST THE FROZEN OUTLINE
# Each pin's direction, use and shapes, and the outline, must equal release
# 2.0's. Obstructions and antenna figures follow the new layout.
check-handoff-lef-frozen: $(HANDOFF_DIR)/$(TOP).lef $(FROZEN_LEF) scripts/compare_lef_pins.py scripts/compare_lef.py scripts/check_lef.py
	python3 -B scripts/compare_lef_pins.py $(FROZEN_LEF) $< | tee $(HANDOFF_DIR)/lef_frozen.txt

# A copy with vout_valid moved one pitch north must fail.
check-handoff-lef-frozen-fails: $(HANDOFF_DIR)/$(TOP).lef scripts/compare_lef_pins.py
	mkdir -p $(HANDOFF_WORK)
	perl -pe 'if (/^  PIN vout_valid$$/ .. /^  END vout_valid$$/) { s/^(\s*RECT\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)/sprintf("%s%.3f%s%.3f", $$1, $$2 + 0.84, $$3, $$4 + 0.84)/e }' \
	  $< > $(HANDOFF_WORK)/moved_frozen.lef
	! cmp -s $< $(HANDOFF_WORK)/moved_frozen.lef
	! python3 -B scripts/compare_lef_pins.py $(FROZEN_LEF) $(HANDOFF_WORK)/moved_frozen.lef > $(HANDOFF_WORK)/moved_frozen.txt
	grep '^FAIL pin vout_valid' $(HANDOFF_WORK)/moved_frozen.txt
	@echo "the comparison with the frozen pins rejects the moved pin, as it must"

# VIEWS AGAINST THE BLOCK
# Port setup, hold and clock-to-output in the functional mode, from each
# Liberty view in a top of its own and from the routed block.
$(HANDOFF_WORK)/block_%.tsv: $(ROUTED) $(HANDOFF_DIR)/$(TOP)_%.spef scripts/port_timing.tcl flow/read_routed.tcl $(SDC_FUNC)
	mkdir -p $(HANDOFF_WORK)
	$(ROUTED_SESSION) CORNERS=$* SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef SDC=$(SDC_FUNC) PORT_TIMING=$@ \
	  $(PNR_RUN) scripts/port_timing.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }

$(HANDOFF_WORK)/view_%.tsv: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).v scripts/port_timing.tcl $(SDC_FUNC)
	mkdir -p $(HANDOFF_WORK)
	VIEW=$< NETLIST=$(HANDOFF_DIR)/$(TOP).v SDC=$(SDC_FUNC) PORT_TIMING=$@ $(VIEW_RUN) scripts/port_timing.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }
	grep -q 'ports timed' $(@:.tsv=.log) || { tail -5 $(@:.tsv=.log); exit 1; }

handoff-table: $(foreach corner,slow fast,$(HANDOFF_WORK)/view_$(corner).tsv $(HANDOFF_WORK)/block_$(corner).tsv) scripts/view_table.py
	python3 scripts/view_table.py $(foreach corner,slow fast,$(HANDOFF_WORK)/view_$(corner).tsv $(HANDOFF_WORK)/block_$(corner).tsv) \
	  > $(HANDOFF_WORK)/view_table.rst
	cat $(HANDOFF_WORK)/view_table.rst

# CLOCKS ON THE ROUTED LAYOUT
# Each mode and corner in a session of its own.
clocks-routed: $(CLOCKS_ROUTED)

$(CLOCKS_ROUTED): $(ROUTED) $(HANDOFF_SPEF) flow/report_clocks.tcl flow/read_routed.tcl $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $(HANDOFF_WORK) $(dir $@)
	rm -f $@.part
	for mode in func shift; do for corner in slow fast; do \
	  $(ROUTED_SESSION) MODE=$$mode CORNERS=$$corner SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef SDC=constraints/$(TOP)_$$mode.sdc \
	    CLOCK_REPORT=$(HANDOFF_WORK)/clocks_$${mode}_$$corner.txt \
	    $(PNR_RUN) flow/report_clocks.tcl > $(HANDOFF_WORK)/clocks_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/clocks_$${mode}_$$corner.log; exit 1; }; \
	  cat $(HANDOFF_WORK)/clocks_$${mode}_$$corner.txt >> $@.part; echo >> $@.part; \
	done; done
	mv $@.part $@
	cat $@
