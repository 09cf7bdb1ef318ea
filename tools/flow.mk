# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_EXE := /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# unbounded it clocked the SRAMs 1.3 ns ahead of the other registers, past
# the port skew limit. CTS_ARGS replaces the flow's own flags, so the cluster
# limits of flow/config.mk are repeated here. The builder buffers long clock
# wires by itself and takes no buffer distance under 40 rows. By default it
# aims at 92.5 ps of slew at the registers. An aim of 0.16 ns at the slow
# corner (about 100 ps at the typical one, limit 150) took 1 mW off the
# clock network, since the registers' clock-pin energy is flat in slew up to
# 0.17 ns.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 120 -max_skew 0.3 -max_slew 0.16

# Settings that only laypnr has (tools/pnr_settings.tcl) are stored in the
# design at the floorplan, by the hook that PNR_SETTINGS_TCL names.
PNR_SETTINGS_TCL := $(CURDIR)/tools/pnr_settings.tcl

# The stock flow reads the netlist of our own synthesis step. Marking its
# synthesis results as old keeps each make call from redoing every stage.
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS="$(PNR_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_repair.tcl PNR_SETTINGS_TCL=$(PNR_SETTINGS_TCL)
ORFS_KEEP = -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# The ECO's detailed route gets the same repair of leftover markers.
ECO_TOOL_ENV = ROUTE_REPAIR_TCL=$(CURDIR)/tools/route_repair.tcl

# EQUIVALENCE
# The placed netlist is proved against the RTL with scan_en held low and the
# scan outputs taken off both sides, since the RTL ties them low. eqcheck
# refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Only its
# exit code 0 is a pass.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
define EQUIV_PLACED
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
ODB=$(ORFS_RESULTS)/3_place.odb NETLIST=$(EQUIV_DIR)/in/placed.v $(PNR_RUN) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log
$(SYNTH_TOOL) ref --threads $(THREADS) --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G DECIM_TAPS=$(DECIM_TAPS) \
  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2> $(EQUIV_DIR)/ref.log
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" -e "s|@THREADS@|$(THREADS)|" \
  tools/equiv_placed.yaml > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep "Verdict" eqcheck.out; exit $$status
endef
comma := ,
space := $(empty) $(empty)

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
