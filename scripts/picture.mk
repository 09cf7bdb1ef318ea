FLOW_DIR ?= build/flow
FINAL_DEF ?= $(FLOW_DIR)/final.def
ORFS_RESULTS ?= $(CURDIR)/$(FLOW_DIR)/results/ihp-sg13g2/mugwort_gl/base
SCAN_CHAINS ?= $(ORFS_RESULTS)/scan_chains.tsv
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PICTURE_PYTHON ?= python3
CELLS_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF ?= $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: picture integration-tables integration-tables-fails unit-wires

# LAYOUT PICTURE
# Drawn from the final DEF as it stands. The target never rebuilds the
# layout, so a missing DEF stops it.
picture:
	$(PICTURE_PYTHON) scripts/layout_picture.py $(FINAL_DEF) doc/layout.png \
	  --cells-lef $(CELLS_LEF) --macro-lef $(SRAM_LEF) --width 1000

# INTEGRATION TABLES
# Pins, supply straps, scan chains and the antenna state at the pins, as
# reStructuredText for the integration notes.
integration-tables:
	$(PICTURE_PYTHON) scripts/integration_tables.py $(FINAL_DEF) $(SCAN_CHAINS)

# A chain list with one flop left out of chain 3 must be refused.
integration-tables-fails:
	bad=$$(mktemp); trap 'rm -f $$bad $$bad.log' EXIT; \
	awk -F'\t' '!($$1 == 3 && $$2 == 100)' $(SCAN_CHAINS) > $$bad; \
	! cmp -s $(SCAN_CHAINS) $$bad || { echo "no position 100 in chain 3 of $(SCAN_CHAINS)"; exit 1; }; \
	! $(PICTURE_PYTHON) scripts/integration_tables.py $(FINAL_DEF) $$bad > $$bad.log 2>&1 && \
	  grep -q "chain 3 skips to position 101" $$bad.log || { cat $$bad.log; exit 1; }; \
	echo "integration_tables refuses the shortened chain list, as it must"

# UNITS AND THE WIRES BETWEEN THEM
# Place, area and clusters of every unit, the longest signals between units
# and the unit-to-unit table, from LAYOUT_DEF, else the final or the placed
# DEF. The report judges nothing, but an unreadable DEF or one without a
# unit's cells stops the target.
UNIT_WIRES_DEF = $(or $(LAYOUT_DEF),$(wildcard $(FINAL_DEF)),$(PLACED_DEF))
UNIT_WIRES_REPORT = $(FLOW_DIR)/unit_wires/$(notdir $(basename $(UNIT_WIRES_DEF))).txt

unit-wires:
	mkdir -p $(dir $(UNIT_WIRES_REPORT))
	python3 scripts/unit_wires.py $(UNIT_WIRES_DEF) --cells-lef $(CELLS_LEF) --macro-lef $(SRAM_LEF) \
	  > $(UNIT_WIRES_REPORT).partial || { rm -f $(UNIT_WIRES_REPORT).partial; exit 1; }
	mv $(UNIT_WIRES_REPORT).partial $(UNIT_WIRES_REPORT)
	cat $(UNIT_WIRES_REPORT)
