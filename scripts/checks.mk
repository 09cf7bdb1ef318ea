include tools/checks.mk

# The including makefile keeps its own default goal.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR := build/checks
CHECK_THREADS ?= 3
CHECK_TESTS ?= tests

# LAYOUT UNDER CHECK
# The latest stage of the flow whose database is not older than the one
# before it, so that a stale routed database is never taken for the
# current one. LAYOUT_ODB=... checks another.
LAYOUT_STAGES := 3_place 4_cts 5_route 6_final
LAYOUT_ODB ?= $(shell previous=; for stage in $(LAYOUT_STAGES); do \
  file=$(ORFS_RESULTS)/$$stage.odb; [ -f $$file ] || break; \
  [ -z "$$previous" ] || [ ! $$file -ot $$previous ] || break; previous=$$file; done; echo $$previous)
LAYOUT_SPEF ?= $(if $(filter %/6_final.odb,$(LAYOUT_ODB)),$(ORFS_RESULTS)/6_final.spef)
SCAN_CHAINS ?= $(ORFS_RESULTS)/scan_chains.tsv
# A change that wires spare cells into the logic lists them in a table
# with a spare column, and the checks count them as ordinary cells. The
# reset bench reads the register of the patched RTL that each used flop
# holds from a table of its own (columns spare and register).
USED_SPARES ?=
USED_REGISTERS ?=
export USED_SPARES
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CHECKS := check-scan check-reset check-power check-stages check-replicated check-layout check-seams check-current \
  check-mouths check-spares check-port-reach
.PHONY: checks checks-fail $(CHECKS) $(addsuffix -fails,$(CHECKS))

checks: $(CHECKS)
checks-fail: $(addsuffix -fails,$(CHECKS))
$(CHECKS) $(addsuffix -fails,$(CHECKS)): THREADS = $(CHECK_THREADS)

layout_given = test -n "$(LAYOUT_ODB)" || { echo "no database of the flow in $(ORFS_RESULTS)"; exit 1; }

# PIXEL CLOCK
# The benches run clk_pix at the period of the design file, which the
# sign-off bench gets as well. None of them has a default.
DESIGN_FILE ?= design_148.json
PIX_PERIOD_NS := $(shell python3 -c 'import json, sys; \
  periods = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_pix"]; \
  print(float(periods[0]) if len(periods) == 1 and float(periods[0]) > 0 else "")' $(DESIGN_FILE) 2> /dev/null)
period_given = test -n "$(PIX_PERIOD_NS)" || { echo "no period_ns of clk_pix in $(DESIGN_FILE)"; exit 1; }

# SCAN SHIFT
# The netlist of the database is shifted through in the simulator. Each
# chain must show its pattern after exactly its listed length, inverted only
# where its path holds an odd number of inverters.
SCAN_DIR := $(CHECKS_DIR)/scan

define scan_netlist
mkdir -p $(SCAN_DIR)
@$(layout_given)
ODB=$(LAYOUT_ODB) NETLIST=$(SCAN_DIR)/netlist.v CHAINS=$(SCAN_CHAINS) CHAIN_TABLE=$(SCAN_DIR)/chains.tsv \
  $(PNR_RUN) scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }
endef

# $(1) netlist, $(2) log
define scan_shift
$(call sim_run,scan_shift_tb) $(SIM_MODELS) $(1) $(CHECK_TESTS)/scan/scan_shift_tb.sv \
  $$(awk -F'\t' 'NR > 1 { printf " +length_%s=%s +inverted_%s=%d", $$1, $$2, $$1, $$3 % 2 }' $(SCAN_DIR)/chains.tsv) \
  > $(2) 2>&1; status=$$?; grep '^SCAN' $(2) || tail -5 $(2); \
  test $$status -eq 0 && test $$(grep -c '^SCAN chain .* PASS$$' $(2)) -eq 8
endef

check-scan:
	$(scan_netlist)
	@grep '^scan flops:' $(SCAN_DIR)/netlist.log
	@echo "scan shift on $(LAYOUT_ODB)"
	$(call scan_shift,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/shift.log)

# Two flops of chain 2 trade scan inputs, which cuts the chain short and
# leaves the flops between them in a loop.
check-scan-fails:
	$(scan_netlist)
	python3 scripts/netlist_edit.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/swapped.v swap \
	  "$$(awk -F'\t' '$$1 == 2 && $$2 == 100 { print $$3 }' $(SCAN_CHAINS))" \
	  "$$(awk -F'\t' '$$1 == 2 && $$2 == 300 { print $$3 }' $(SCAN_CHAINS))" SCD
	! { $(call scan_shift,$(SCAN_DIR)/swapped.v,$(SCAN_DIR)/swapped.log); }
	grep -q '^SCAN chain 2 .* FAIL$$' $(SCAN_DIR)/swapped.log
	@echo "the shift simulation rejects the swapped chain, as it must"

# FLOPS AND CONTROL OUTPUTS AFTER RESET
# The netlist of the layout under check starts unknown and gets both resets
# for their minimum lengths. Every flop with an asynchronous reset must be
# known before the first clock edge inside the reset, every flop once the
# resets are over, and every control output from then on. The spare flops
# are counted apart. RESET_NETLIST=... reads another netlist, such as the
# synthesized one.
RESET_DIR := $(CHECKS_DIR)/reset
RESET_LAYOUT_NETLIST := $(RESET_DIR)/netlist.v
RESET_NETLIST ?= $(RESET_LAYOUT_NETLIST)

define reset_netlist
mkdir -p $(RESET_DIR)
if [ "$(RESET_NETLIST)" = "$(RESET_LAYOUT_NETLIST)" ]; then \
  $(layout_given); \
  ODB=$(LAYOUT_ODB) NETLIST=$(RESET_LAYOUT_NETLIST) $(PNR_RUN) scripts/layout_netlist.tcl > $(RESET_DIR)/netlist.log 2>&1 \
    || { tail -5 $(RESET_DIR)/netlist.log; exit 1; }; \
fi
test -f $(RESET_NETLIST) || { echo "no netlist $(RESET_NETLIST)"; exit 1; }
endef

# $(1) netlist, $(2) log
define reset_run
$(call sim_run,reset_x_tb) $(SIM_MODELS) $(1) $(CHECK_TESTS)/scan/reset_x_tb.sv +period_ns=$(PIX_PERIOD_NS) \
  $(if $(USED_REGISTERS),+used_registers=$(abspath $(USED_REGISTERS))) > $(2) 2>&1; \
  status=$$?; grep '^RESET' $(2) || tail -5 $(2); \
  test $$status -eq 0 && test $$(grep -c '^RESET .* PASS$$' $(2)) -eq 11
endef

check-reset:
	@$(period_given)
	$(reset_netlist)
	@echo "reset on $(RESET_NETLIST)"
	$(call reset_run,$(RESET_NETLIST),$(RESET_DIR)/reset.log)

# The commit request of the register bank loses its reset. The pixel reset
# clears it through its next-state logic within the reset, so only the
# sample taken at the assertion sees it unknown.
check-reset-fails:
	@$(period_given)
	$(reset_netlist)
	python3 scripts/netlist_edit.py $(RESET_NETLIST) $(RESET_DIR)/untied.v tie 'u_regs.commit_req$$_DFF_PN0_' RESET_B 1
	! { $(call reset_run,$(RESET_DIR)/untied.v,$(RESET_DIR)/untied.log); }
	grep -q '^RESET flop u_regs.commit_req unknown with its reset asserted$$' $(RESET_DIR)/untied.log
	grep -q '^RESET flops at the assertion: .* 1 of them meant to reset at once FAIL$$' $(RESET_DIR)/untied.log
	@echo "the reset check rejects the register bank flop without reset, as it must"

# IDLE POWER
# The database's netlist runs one field of video and then 20,000 idle
# cycles. Each window's activity is dumped by its own run and read back at
# the typical corner, with clk_pix at the dumps' own cycle.
POWER_DIR := $(CHECKS_DIR)/power
POWER_WORK_CYCLES := 1920
POWER_IDLE_CYCLES := 20000
POWER_WINDOWS = +work_start=6600 +work_cycles=$(POWER_WORK_CYCLES) +idle_cycles=$(POWER_IDLE_CYCLES)
POWER_LIMITS = IDLE_RATIO_LIMIT=0.15 GATED_SHARE_LIMIT=0.90

define power_netlist
mkdir -p $(POWER_DIR)
@$(layout_given)
ODB=$(LAYOUT_ODB) NETLIST=$(POWER_DIR)/netlist.v $(PNR_RUN) scripts/layout_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
  || { tail -5 $(POWER_DIR)/netlist.log; exit 1; }
endef

# $(1) window, $(2) dump, $(3) more plusargs
define power_run
$(call sim_run,power_tb) $(SIM_MODELS) $(POWER_DIR)/netlist.v $(CHECK_TESTS)/power/power_tb.sv $(POWER_WINDOWS) \
  +window=$(1) +vcd=$(2) $(3) > $(2:.vcd=.log) 2>&1 || { tail -5 $(2:.vcd=.log); exit 1; }
grep '^POWER' $(2:.vcd=.log)
endef

# $(1) work dump, $(2) report
define power_report
rm -f $(2); ODB=$(LAYOUT_ODB) SPEF=$(LAYOUT_SPEF) SDC_FUNC_FILE=$(SDC_FUNC) VCD_SCOPE=power_tb/dut \
  WORK_VCD=$(1) IDLE_VCD=$(POWER_DIR)/idle.vcd WORK_CYCLES=$(POWER_WORK_CYCLES) IDLE_CYCLES=$(POWER_IDLE_CYCLES) \
  REPORT=$(2) $(POWER_LIMITS) \
  $(PNR_RUN) scripts/idle_power.tcl > $(2:.txt=.log) 2>&1; status=$$?; \
  cat $(2) 2>/dev/null || tail -5 $(2:.txt=.log); exit $$status
endef

check-power:
	$(power_netlist)
	@echo "idle power on $(LAYOUT_ODB)"
	$(call power_run,work,$(POWER_DIR)/work.vcd)
	$(call power_run,idle,$(POWER_DIR)/idle.vcd)
	$(call power_report,$(POWER_DIR)/work.vcd,$(POWER_DIR)/idle_power.txt)

# A work window without video is as idle as the idle window.
check-power-fails:
	$(power_netlist)
	$(call power_run,work,$(POWER_DIR)/work_without_video.vcd,+idle_only=1)
	$(call power_run,idle,$(POWER_DIR)/idle.vcd)
	! ( $(call power_report,$(POWER_DIR)/work_without_video.vcd,$(POWER_DIR)/without_video.txt) )
	grep -q '^idle / work, standard cells .* FAIL$$' $(POWER_DIR)/without_video.txt
	@echo "the power check rejects a workload without video, as it must"

# ARITHMETIC STAGE SPREAD
# Within each unit the worst setup paths of the arithmetic stages listed in
# scripts/arithmetic_stages.tsv must lie within 20% of the pixel period of
# each other, at the slow corner.
STAGES_DIR := $(CHECKS_DIR)/stages
STAGE_TABLE := scripts/arithmetic_stages.tsv

# $(1) stage table, $(2) report
define stage_spread
rm -f $(2); ODB=$(LAYOUT_ODB) SPEF=$(LAYOUT_SPEF) SDC_FUNC_FILE=$(SDC_FUNC) STAGES=$(1) SPREAD_LIMIT=0.20 REPORT=$(2) \
  $(PNR_RUN) scripts/stage_spread.tcl > $(2:.txt=.log) 2>&1; status=$$?; \
  cat $(2) 2>/dev/null; tail -1 $(2:.txt=.log); exit $$status
endef

check-stages:
	mkdir -p $(STAGES_DIR)
	@$(layout_given)
	$(call stage_spread,$(STAGE_TABLE),$(CHECKS_DIR)/stage_spread.txt)

# The knee's ratio stage is pointed at gain_y, which only takes the luma
# from the knee's store, so the knee's spread grows to most of the period.
check-stages-fails:
	mkdir -p $(STAGES_DIR)
	@$(layout_given)
	sed 's/\tu_knee\.ratio_w\*$$/\tu_knee.gain_y*/' $(STAGE_TABLE) > $(STAGES_DIR)/regrouped.tsv
	! cmp -s $(STAGE_TABLE) $(STAGES_DIR)/regrouped.tsv
	! ( $(call stage_spread,$(STAGES_DIR)/regrouped.tsv,$(STAGES_DIR)/regrouped.txt) )
	grep -A8 '^mg_knee' $(STAGES_DIR)/regrouped.txt | grep -q '^ *spread, .* FAIL$$'
	@echo "the stage spread check rejects the regrouped knee, as it must"

# REPLICATED REGISTERS
# Registers that are equal by construction, with each copy's loads and the
# loads that one register would carry. The ten advance copies must all be
# there, each driving its own unit.
REPLICATED_DIR := $(CHECKS_DIR)/replicated
# The clip flags are decoded from the output unit's advance and counted in
# the flow unit, as the corrected-pixel pulses of the knee and the re-check
# are, so the output unit's copy may reach the flow unit as well.
ADVANCE_REACH ?= u_output {u_flow u_output}

# $(1) source as a variable assignment, $(2) report
define replicated
rm -f $(2); $(1) REPORT=$(2) ADVANCE_REACH='$(ADVANCE_REACH)' $(PNR_RUN) scripts/replicated.tcl > $(2:.txt=.log) 2>&1; status=$$?; \
  cat $(2) 2>/dev/null; tail -1 $(2:.txt=.log); exit $$status
endef

check-replicated:
	mkdir -p $(REPLICATED_DIR)
	@$(layout_given)
	$(call replicated,ODB=$(LAYOUT_ODB),$(CHECKS_DIR)/replicated.txt)

# The knee's advance copy loses its output, so it drives nothing.
check-replicated-fails:
	mkdir -p $(REPLICATED_DIR)
	@$(layout_given)
	ODB=$(LAYOUT_ODB) NETLIST=$(REPLICATED_DIR)/netlist.v $(PNR_RUN) scripts/layout_netlist.tcl \
	  > $(REPLICATED_DIR)/netlist.log 2>&1 || { tail -5 $(REPLICATED_DIR)/netlist.log; exit 1; }
	python3 scripts/netlist_edit.py $(REPLICATED_DIR)/netlist.v $(REPLICATED_DIR)/unloaded.v open 'u_flow.advance_knee$$_DFF_PP1_' Q
	! ( $(call replicated,NETLIST=$(REPLICATED_DIR)/unloaded.v,$(REPLICATED_DIR)/unloaded.txt) )
	grep -q '^ *u_flow\.advance_knee.* 0 .* FAIL$$' $(REPLICATED_DIR)/unloaded.txt
	@echo "the replication check rejects the copy that drives nothing, as it must"

# LISTINGS FOR THE RECORDS
# The stage spread and the replicated registers of a routed layout are
# copied from $(CHECKS_DIR) into runs/ under a line that names their source.
# The prefix LISTING_ROOT/ is cut from every path. A kept build of another
# clone needs that clone's folder as LISTING_ROOT.
LISTING_DIR ?= runs
LISTING_ROOT ?= $(CURDIR)
LISTING_NOTE ?= release 4.4's routed layout, closing build of commit bd42f8e (run signoff-44a)
LISTING_SCRATCH := build/listings
absolute_path := (^|[[:space:](=,:"'\''])/

# $(1) old prefix, $(2) new prefix
prefix_swap = awk -v old='$(1)' -v new='$(2)' '{ line = $$0; out = ""; \
  while ((at = index(line, old)) > 0) { out = out substr(line, 1, at - 1) new; line = substr(line, at + length(old)) } \
  print out line }'

# $(1) report, $(2) script, $(3) target that writes the report, $(4) copy
define listing
test -s $(1) || { echo "no listing $(1)"; exit 1; }; \
{ echo "Generated by $(2) (make $(3)) on $(LISTING_NOTE), copied by make listings."; echo; \
  $(call prefix_swap,$(LISTING_ROOT)/,) $(1); } > $(4) || exit 1; \
grep -nE '$(absolute_path)' $(4); test $$? -eq 1 || { echo "absolute paths left in $(4)"; exit 1; }
endef

.PHONY: listings listings-fails
listings:
	$(call listing,$(CHECKS_DIR)/stage_spread.txt,scripts/stage_spread.tcl,check-stages,$(LISTING_DIR)/stage_spread.txt)
	$(call listing,$(CHECKS_DIR)/replicated.txt,scripts/replicated.tcl,check-replicated,$(LISTING_DIR)/replicated.txt)
	@echo "listings of $(CHECKS_DIR) in $(LISTING_DIR), paths below $(LISTING_ROOT) made relative"

# The stage spread as another clone would have written it, whose paths
# LISTING_ROOT does not cover.
listings-fails:
	mkdir -p $(LISTING_SCRATCH)
	test -s $(CHECKS_DIR)/stage_spread.txt || { echo "no listing $(CHECKS_DIR)/stage_spread.txt"; exit 1; }
	$(call prefix_swap,$(LISTING_ROOT)/,/tmp/elsewhere/) $(CHECKS_DIR)/stage_spread.txt > $(LISTING_SCRATCH)/moved.txt
	! cmp -s $(CHECKS_DIR)/stage_spread.txt $(LISTING_SCRATCH)/moved.txt
	! ( $(call listing,$(LISTING_SCRATCH)/moved.txt,scripts/stage_spread.tcl,check-stages,$(LISTING_SCRATCH)/stage_spread.txt) ) \
	  > $(LISTING_SCRATCH)/moved.log 2>&1
	cat $(LISTING_SCRATCH)/moved.log
	grep -q '^absolute paths left in $(LISTING_SCRATCH)/stage_spread.txt$$' $(LISTING_SCRATCH)/moved.log
	@echo "the listing copy rejects the paths of another clone, as it must"

# UTILIZATION AND TOPMETAL2
# Utilization is reported at every stage present. The frozen outline holds
# the cells of the scan netlist and the macros at 54% (CORE_UTILIZATION_TARGET),
# so the floorplan stage, which holds the scan netlist before placement adds
# port buffers, BIST trunks and repair buffers, is held to 54 +- 1%. Nothing may be drawn on TopMetal2, which belongs to the chip
# grid, in the DEF and, once it exists, the GDS.
LAYOUT_DIR := $(CHECKS_DIR)/layout
UTILIZATION_STAGES := 2_floorplan $(LAYOUT_STAGES)
UTILIZATION_ODBS ?= $(foreach stage,$(UTILIZATION_STAGES),$(ORFS_RESULTS)/$(stage).odb)
PLACED_ODB ?= $(ORFS_RESULTS)/3_place.odb
STARTING_ODB ?= $(ORFS_RESULTS)/2_floorplan.odb
LAYOUT_DEF ?= $(if $(filter %/6_final.odb,$(LAYOUT_ODB)),$(ORFS_RESULTS)/6_final.def)
LAYOUT_GDS ?= $(if $(filter %/6_final.odb,$(LAYOUT_ODB)),$(wildcard $(ORFS_RESULTS)/6_final.gds))
CHECK_DEF = $(or $(LAYOUT_DEF),$(LAYOUT_DIR)/layout.def)
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

define layout_def
mkdir -p $(LAYOUT_DIR)
@$(layout_given)
$(if $(LAYOUT_DEF),,ODB=$(LAYOUT_ODB) DEF=$(LAYOUT_DIR)/layout.def $(PNR_RUN) flow/write_def.tcl \
  > $(LAYOUT_DIR)/layout_def.log 2>&1 || { tail -5 $(LAYOUT_DIR)/layout_def.log; exit 1; })
endef

check-layout:
	$(layout_def)
	@previous=; { printf "%-12s %8s %14s %12s %14s %9s\n" stage cells "cells um2" "macros um2" "core um2" utilization; \
	for file in $(UTILIZATION_ODBS); do \
	  stage=$$(basename $$file .odb); \
	  if [ ! -f $$file ]; then echo "$$stage not present"; continue; fi; \
	  note=; if [ -n "$$previous" ] && [ $$file -ot $$previous ]; then note="   older than the stage before"; fi; \
	  target=; if [ $$file = $(STARTING_ODB) ]; then target="$(STARTING_UTILIZATION) 1"; fi; \
	  if ODB=$$file TARGET="$$target" $(PNR_RUN) scripts/utilization.tcl > $(LAYOUT_DIR)/$$stage.log 2>&1; \
	  then echo "$$(tail -1 $(LAYOUT_DIR)/$$stage.log)$$note"; \
	  else echo "$$stage FAIL: $$(tail -1 $(LAYOUT_DIR)/$$stage.log)"; fi; \
	  previous=$$file; \
	done; } | tee $(CHECKS_DIR)/utilization.txt; \
	test -f $(STARTING_ODB) || { echo "no floorplan database"; exit 1; }; \
	! grep -q FAIL $(CHECKS_DIR)/utilization.txt
	@echo "TopMetal2 in $(CHECK_DEF) $(LAYOUT_GDS)"
	$(PYTHON_EXE) scripts/top_metal2.py --def $(CHECK_DEF) --lef $(TECH_LEF) $(if $(LAYOUT_GDS),--gds $(LAYOUT_GDS))

# A strap of the supply grid is drawn on TopMetal2.
check-layout-fails:
	$(layout_def)
	awk '/^SPECIALNETS/ { grid = 1 } grid && !done && /\+ ROUTED / { print; \
	  print "      NEW TopMetal2 2000 + SHAPE STRIPE ( 100000 100000 ) ( 300000 100000 )"; done = 1; next } { print }' \
	  $(CHECK_DEF) > $(LAYOUT_DIR)/top_metal2.def
	! cmp -s $(CHECK_DEF) $(LAYOUT_DIR)/top_metal2.def
	! $(PYTHON_EXE) scripts/top_metal2.py --def $(LAYOUT_DIR)/top_metal2.def --lef $(TECH_LEF) > $(LAYOUT_DIR)/top_metal2.log 2>&1
	cat $(LAYOUT_DIR)/top_metal2.log
	grep -q '^DEF SPECIALNETS .* 1 shapes .* FAIL$$' $(LAYOUT_DIR)/top_metal2.log
	@echo "the TopMetal2 check rejects the strap, as it must"

# SUPPLY CURRENT DENSITY
# Sign-off's IR-drop check writes the current of every segment of each
# supply net at the workload's power, typical corner. Each segment is
# matched to the wire, via, pin or cell supply pin of the DEF that holds it
# and judged against the stricter of the kit's process specification and
# its technology LEFs. It needs sign-off's ir folder, so it runs after a
# whole sign-off run, as make signoff does.
CURRENT_DIR := $(CHECKS_DIR)/current
CURRENT_SIGNOFF ?= $(SIGNOFF_OUT)
CURRENT_DEF ?= $(FINAL_DEF)
CURRENT_NETS := VDD VSS
CURRENT_TECH_LEFS := $(TECH_LEF) $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CURRENT_SPEC := SG13G2 Process Specification Rev. 1.2, section 2.15 Maximum Current Densities, 11 years at 105 C

# $(1) ir folder, $(2) report
current_density = python3 scripts/current_density.py --ir $(1) --def $(CURRENT_DEF) --tech-lef $(CURRENT_TECH_LEFS) \
  --cell-lef $(CURRENT_CELL_LEFS) --spec-limits scripts/current_limits.tsv --spec-source "$(CURRENT_SPEC)" \
  --nets $(CURRENT_NETS) --report $(2)

check-current:
	mkdir -p $(CURRENT_DIR)
	@echo "current density of $(CURRENT_SIGNOFF)/ir, DC averages of the workload at the typical corner, on $(CURRENT_DEF)"
	$(call current_density,$(CURRENT_SIGNOFF)/ir,$(CURRENT_DIR)/current_density.txt)

# The first Metal1 segment of VDD carries 1 mA, over twice what a rail of
# 0.44 um may take.
check-current-fails:
	mkdir -p $(CURRENT_DIR)/raised
	awk -F, -v OFS=, 'NR > 1 && !raised && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "1.000e-03"; raised = 1 } { print }' \
	  $(CURRENT_SIGNOFF)/ir/VDD.current.csv > $(CURRENT_DIR)/raised/VDD.current.csv
	cp $(CURRENT_SIGNOFF)/ir/VSS.current.csv $(CURRENT_DIR)/raised/
	! cmp -s $(CURRENT_SIGNOFF)/ir/VDD.current.csv $(CURRENT_DIR)/raised/VDD.current.csv
	! $(call current_density,$(CURRENT_DIR)/raised,$(CURRENT_DIR)/raised.txt) > $(CURRENT_DIR)/raised.log 2>&1
	grep '^over the limit: \|^current density' $(CURRENT_DIR)/raised.txt
	grep -q '^over the limit: VDD Metal1 ' $(CURRENT_DIR)/raised.txt
	grep -q ', 1 over the limit, 0 unread, 0 without a shape, ' $(CURRENT_DIR)/raised.txt
	@echo "the current density check rejects the raised segment, as it must"

# CHANNEL MOUTHS
# Tracks that the global route takes across the east mouth of each SRAM
# channel, on the two layers that cross it, against the real tracks there.
# The column trial of release 4.0 set the channel rule where channel B took
# 82% of its Metal5 tracks; 90% is the most a layout may take.
MOUTHS_GUIDE ?= $(ORFS_RESULTS)/route.guide
check-mouths: $(PLACED_DEF)
	mkdir -p $(CHECKS_DIR)
	python3 scripts/channel_mouths.py --def $(PLACED_DEF) --guide $(MOUTHS_GUIDE) --max-share 0.9 \
	  | tee $(CHECKS_DIR)/mouths.txt

# The same route held to half the real tracks must fail.
check-mouths-fails: $(PLACED_DEF)
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/channel_mouths.py --def $(PLACED_DEF) --guide $(MOUTHS_GUIDE) --max-share 0.5 \
	  > $(CHECKS_DIR)/mouths_half.txt
	grep -q "^east mouths over 50% of a layer's real tracks: [1-9]" $(CHECKS_DIR)/mouths_half.txt
	@echo "the mouth check rejects the route at half the real tracks, as it must"

# PORT REACH
# Every port's buffer stands at its pin (specification, Floorplan). The
# flow fixes the buffers there before the clock tree, and hold cells that
# the repairs put on a port net land beside them, so no cell on a port's
# net may lie more than 60 um from the pin. The clock ports feed the
# tree's root buffers and are listed apart.
PORT_REACH_DEF ?= $(CHECK_DEF)
PORT_REACH_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
port_reach = python3 scripts/port_reach.py --def $(1) $(PORT_REACH_LEFS) --limit 60 --skip clk_pix clk_fab \
  --config signoff/mugwort_gl_compact_lib014.toml

check-port-reach:
	$(layout_def)
	$(call port_reach,$(PORT_REACH_DEF)) | tee $(CHECKS_DIR)/port_reach.txt

# The first cell on vout_valid's net moved 200 um west must fail on that port.
check-port-reach-fails:
	$(layout_def)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  cell = re.search(r"^    - vout_valid \( PIN vout_valid \) \( (\S+) ", text, re.M).group(1); \
	  line = re.compile(r"^(    - " + re.escape(cell) + r" \S+ .*?\( )(-?\d+)( -?\d+ \))", re.M); \
	  moved, count = line.subn(lambda match: match.group(1) + str(int(match.group(2)) - 200000) + match.group(3), text, 1); \
	  sys.exit("no component line for " + cell) if count != 1 else sys.stdout.write(moved)' \
	  $(PORT_REACH_DEF) > $(LAYOUT_DIR)/port_moved.def
	! cmp -s $(PORT_REACH_DEF) $(LAYOUT_DIR)/port_moved.def
	! $(call port_reach,$(LAYOUT_DIR)/port_moved.def) > $(LAYOUT_DIR)/port_moved.txt
	grep -q '^vout_valid .* FAIL$$' $(LAYOUT_DIR)/port_moved.txt
	grep -q '^port reach: .* 1 over 60 um FAIL$$' $(LAYOUT_DIR)/port_moved.txt
	@echo "the port reach check rejects the moved port buffer, as it must"

# SPARE CELLS
# The spare modules of the layout under check, listed by module and type
# for the next change (build/checks/spare_list.tsv), and held to the modules
# that the flow inserted (spares.tsv beside the databases) and to the
# settings of flow/config.mk: the mix of every module, tied inputs and open
# outputs, the gates and their clocks, the reach and the pool.
SPARES_DIR := $(CHECKS_DIR)/spares
SPARE_REQUEST ?= $(ORFS_RESULTS)/spares.tsv
STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
spare_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

# $(1) DEF, $(2) list, $(3) log
define spare_list
python3 scripts/spare_list.py --def $(1) --lef $(STDCELL_LEF) --request $(SPARE_REQUEST) \
  --mix "$(call spare_setting,SPARE_MIX)" --pool-mix "$(call spare_setting,SPARE_POOL_MIX)" \
  --pool-units "$(call spare_setting,SPARE_POOL_UNITS)" --pool-need "$(call spare_setting,SPARE_POOL_NEED)" \
  --reach "$(call spare_setting,SPARE_REACH)" --tile "$(call spare_setting,SPARE_TILE)" --tie-fanout "$(call spare_setting,SPARE_TIE_FANOUT)" \
  $(if $(USED_SPARES),--used $(USED_SPARES)) --list $(2) > $(3) 2>&1; status=$$?; cat $(3); exit $$status
endef

check-spares:
	$(layout_def)
	mkdir -p $(SPARES_DIR)
	$(call spare_list,$(CHECK_DEF),$(CHECKS_DIR)/spare_list.tsv,$(SPARES_DIR)/spares.log)

# Module m0x0 taken out of the layout, and one spare output wired to the
# scan enable's net: each must fail. The wired spare is an unused NAND gate.
SPARE_WIRED ?= spare_a0_nand2_0
check-spares-fails:
	$(layout_def)
	mkdir -p $(SPARES_DIR)
	sed -E '/^ *- spare_m0x0_[a-z0-9_]+ sg13g2_/d; s/ \( spare_m0x0_[a-z0-9_]+ [A-Z0-9_]+ \)//g' $(CHECK_DEF) > $(SPARES_DIR)/deleted.def
	! cmp -s $(CHECK_DEF) $(SPARES_DIR)/deleted.def
	! ( $(call spare_list,$(SPARES_DIR)/deleted.def,$(SPARES_DIR)/deleted.tsv,$(SPARES_DIR)/deleted.log) )
	grep -q '^  module m0x0: cells by type differ from the request' $(SPARES_DIR)/deleted.log
	sed -E 's/^( *- scan_en \( PIN scan_en \))/\1 ( $(SPARE_WIRED) Y )/' $(CHECK_DEF) > $(SPARES_DIR)/wired.def
	! cmp -s $(CHECK_DEF) $(SPARES_DIR)/wired.def
	! ( $(call spare_list,$(SPARES_DIR)/wired.def,$(SPARES_DIR)/wired.tsv,$(SPARES_DIR)/wired.log) )
	grep -q '^  $(SPARE_WIRED) Y is wired to .* pins, not left open' $(SPARES_DIR)/wired.log
	@echo "the spare check rejects the missing module and the wired output, as it must"

# RELEASE 4.3 LAYOUT
# A release that changes only the testbench must build release 4.3's
# layout. The final DEF is held to the digest of release 4.3's DEF. The GDS
# holds the time it was written, so it is compared by XOR with release
# 4.3's own GDS instead, every layer of the flattened top cell.
SAME_DIR := $(CHECKS_DIR)/same_layout
LAYOUT_DIGESTS := runs/release-4.3-layout.txt
REF_RUN := signoff-43a
REF_COMMIT := 0592af3
REF_BUILD ?= /var/cache/rel43a_build
REF_DEF ?= $(REF_BUILD)/flow/final.def
REF_GDS ?= $(REF_BUILD)/flow/final.gds
SAME_DEF ?= $(FINAL_DEF)
SAME_GDS ?= $(FINAL_GDS)
XOR_JOBS ?= 4
XOR_TIMEOUT ?= 1800

.PHONY: layout-digests check-same-layout check-same-layout-fails

layout-digests:
	test -s $(REF_DEF) && test -s $(REF_GDS) || { echo "no final DEF and GDS in $(REF_BUILD)"; exit 1; }
	{ echo "# Generated by make layout-digests: SHA-256 of the final DEF and GDS of release 4.3"; \
	  echo "# (commit $(REF_COMMIT), run $(REF_RUN)), read from a copy of the run's build folder."; \
	  echo "# kind  sha256  run  file of the run  copy read"; \
	  for file in $(REF_DEF) $(REF_GDS); do \
	    echo "$${file##*.}  $$(sha256sum $$file | cut -d' ' -f1)  $(REF_RUN)  build/flow/$$(basename $$file)  $$file"; \
	  done; } > $(LAYOUT_DIGESTS).new
	test $$(grep -c '^[a-z]*  [0-9a-f]\{64\}  ' $(LAYOUT_DIGESTS).new) -eq 2
	mv $(LAYOUT_DIGESTS).new $(LAYOUT_DIGESTS)
	cat $(LAYOUT_DIGESTS)

# $(1) kind of file
layout_digest = $$(awk '$$1 == "$(1)" { print $$2 }' $(LAYOUT_DIGESTS))

# $(1) DEF
define same_def
expected=$(call layout_digest,def); \
test -n "$$expected" || { echo "no DEF digest in $(LAYOUT_DIGESTS) FAIL"; exit 1; }; \
test -s $(1) || { echo "no DEF $(1) FAIL"; exit 1; }; \
actual=$$(sha256sum $(1) | cut -d' ' -f1); \
echo "DEF $(1)"; echo "  sha256       $$actual"; echo "  release 4.3  $$expected"; \
if [ "$$actual" = "$$expected" ]; then echo "DEF same as release 4.3: PASS"; else \
  echo "first differences from $(REF_DEF):"; diff --speed-large-files $(REF_DEF) $(1) | head -20; \
  echo "DEF differs from release 4.3: FAIL"; exit 1; fi
endef

# $(1) GDS, $(2) report. The reference must be the GDS whose digest was
# recorded, so that a stray copy is never taken for release 4.3's. Where
# that build is gone, a rebuild of release 4.3 at 8 threads serves, if the
# DEF beside its GDS has the recorded digest.
define same_gds
test -s $(REF_GDS) || { echo "no reference GDS $(REF_GDS) FAIL"; exit 1; }; \
expected=$(call layout_digest,gds); actual=$$(sha256sum $(REF_GDS) | cut -d' ' -f1); \
expected_def=$(call layout_digest,def); actual_def=$$(test -s $(REF_DEF) && sha256sum $(REF_DEF) | cut -d' ' -f1); \
test -n "$$expected" && [ "$$actual" = "$$expected" ] || \
  { test -n "$$expected_def" && [ "$$actual_def" = "$$expected_def" ] && echo "reference GDS of a rebuild, its DEF has the recorded digest"; } || \
  { echo "$(REF_GDS) is not the GDS of $(LAYOUT_DIGESTS), nor beside a DEF with its digest FAIL"; exit 1; }; \
test -s $(1) || { echo "no GDS $(1) FAIL"; exit 1; }; \
rm -f $(2); \
timeout $(XOR_TIMEOUT) $(PYTHON_EXE) scripts/gds_xor.py --reference $(REF_GDS) --layout $(1) --jobs $(XOR_JOBS) \
  --report $(2) 2>&1 | tee $(2:.txt=.log); \
test -s $(2) || { echo "no report of the comparison FAIL"; exit 1; }; \
grep -q '^GDS same as the reference: PASS$$' $(2)
endef

check-same-layout:
	mkdir -p $(SAME_DIR)
	status=0; \
	( $(call same_def,$(SAME_DEF)) ) 2>&1 | tee $(SAME_DIR)/def.txt || status=1; \
	( $(call same_gds,$(SAME_GDS),$(SAME_DIR)/gds.txt) ) || status=1; \
	exit $$status

# Release 4.3's DEF with one cell moved a database unit, its GDS with a
# 1 um square added on Metal3 where Metal3 is empty, the same GDS with the
# pin shape of ahb_haddr[0] moved a database unit east, a GDS cut short
# and one that does not exist. Each must fail.
SAME_BAD := $(SAME_DIR)/bad
check-same-layout-fails:
	mkdir -p $(SAME_BAD)
	awk '/^COMPONENTS / { inside = 1 } inside && !done && match($$0, /\+ PLACED \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 11, RLENGTH - 12); $$0 = substr($$0, 1, RSTART + 10) (x + 1) " " substr($$0, RSTART + RLENGTH); \
	  done = 1 } { print }' $(REF_DEF) > $(SAME_BAD)/moved.def
	test $$(diff $(REF_DEF) $(SAME_BAD)/moved.def | grep -c '^[<>]') -eq 2
	! ( $(call same_def,$(SAME_BAD)/moved.def) ) > $(SAME_BAD)/moved_def.txt 2>&1
	cat $(SAME_BAD)/moved_def.txt
	grep -q '^> .* + PLACED ( ' $(SAME_BAD)/moved_def.txt
	grep -q '^DEF differs from release 4.3: FAIL$$' $(SAME_BAD)/moved_def.txt
	$(PYTHON_EXE) scripts/gds_edit.py --gds $(REF_GDS) --layer 30/0 --add-box 1 --out $(SAME_BAD)/added.gds
	! ( $(call same_gds,$(SAME_BAD)/added.gds,$(SAME_BAD)/added.txt) ) > /dev/null
	grep '^30/0 \|^layers \|^GDS ' $(SAME_BAD)/added.txt
	grep -q '^30/0 .* DIFFERS FAIL$$' $(SAME_BAD)/added.txt
	test $$(grep -c 'FAIL$$' $(SAME_BAD)/added.txt) -eq 2
	$(PYTHON_EXE) scripts/gds_edit.py --gds $(REF_GDS) --layer 10/2 --move 1 --out $(SAME_BAD)/moved.gds
	! ( $(call same_gds,$(SAME_BAD)/moved.gds,$(SAME_BAD)/moved.txt) ) > /dev/null
	grep '^10/2 \|^layers \|^GDS ' $(SAME_BAD)/moved.txt
	grep -q '^10/2 .* DIFFERS FAIL$$' $(SAME_BAD)/moved.txt
	test $$(grep -c 'FAIL$$' $(SAME_BAD)/moved.txt) -eq 2
	head -c 1000000 $(REF_GDS) > $(SAME_BAD)/cut.gds
	! ( $(call same_gds,$(SAME_BAD)/cut.gds,$(SAME_BAD)/cut.txt) ) > $(SAME_BAD)/cut.log 2>&1
	tail -3 $(SAME_BAD)/cut.log
	grep -q '^no report of the comparison FAIL$$' $(SAME_BAD)/cut.log
	! ( $(call same_gds,$(SAME_BAD)/missing.gds,$(SAME_BAD)/missing.txt) ) > $(SAME_BAD)/missing.log 2>&1
	grep -q '^no GDS $(SAME_BAD)/missing.gds FAIL$$' $(SAME_BAD)/missing.log
	@echo "the layout comparison rejects the moved cell, the added square, the moved pin, the cut and the missing GDS, as it must"

.DEFAULT_GOAL := $(checks_default_goal)
