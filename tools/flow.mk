# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_EXE := /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# The stock flow reads the netlist of our own synthesis step. Marking its
# synthesis results as old keeps each make call from redoing every stage.
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)
ORFS_KEEP = -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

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
