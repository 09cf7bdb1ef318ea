# RELEASE 3.0 SOURCES
# The next release keeps release 3.0's RTL, reference model, locked
# testbench, design file and register table byte for byte. The manifest
# holds their SHA-256 as written from the release's commit, so the check
# reads no git history and runs in a shallow clone.
RELEASE_COMMIT := b677599
RELEASE_NAME := 3.0
RELEASE_MANIFEST := tests/release/release-$(RELEASE_NAME).sha256
RELEASE_FOLDERS := rtl model tb
RELEASE_FILES := design_148.json
RELEASE_SECTIONS := doc/interface.rst\#Registers
RELEASE_DIR := build/checks/release

# $(1) tree, $(2) log, $(3) manifest if not release 3.0's
release_check = python3 scripts/release_sources.py check --manifest $(or $(3),$(RELEASE_MANIFEST)) --root $(1) > $(2) 2>&1; \
  status=$$?; grep -v '^same ' $(2); exit $$status

.PHONY: release-manifest check-release-sources check-release-sources-fails

# Needs the repository's history back to the release.
release-manifest:
	python3 scripts/release_sources.py manifest --commit $(RELEASE_COMMIT) --release $(RELEASE_NAME) \
	  --folders $(RELEASE_FOLDERS) --files $(RELEASE_FILES) --sections '$(RELEASE_SECTIONS)' > $(RELEASE_MANIFEST).new \
	  || { rm -f $(RELEASE_MANIFEST).new; exit 1; }
	mv $(RELEASE_MANIFEST).new $(RELEASE_MANIFEST)

check-release-sources:
	mkdir -p $(RELEASE_DIR)
	$(call release_check,.,$(RELEASE_DIR)/release_sources.txt)

# A copy of the sources must pass as it is, then fail with one byte changed
# in the ID of the register bank's RTL, and again with one byte changed in
# the register table. A paragraph added under Releases, outside the table's
# section, must pass.
RELEASE_COPY := $(RELEASE_DIR)/copy

define release_copy
rm -rf $(RELEASE_COPY)
mkdir -p $(RELEASE_COPY)/doc
cp -r $(RELEASE_FOLDERS) $(RELEASE_FILES) $(RELEASE_COPY)/
cp doc/interface.rst $(RELEASE_COPY)/doc/
endef

# $(1) sed expression, $(2) file, $(3) name in the report, $(4) report
define release_byte_changed
$(release_copy)
sed -i $(1) $(RELEASE_COPY)/$(2)
test $$(cmp -l $(2) $(RELEASE_COPY)/$(2) | wc -l) -eq 1
! ( $(call release_check,$(RELEASE_COPY),$(RELEASE_DIR)/$(4)) )
grep -q '^CHANGED *$(3)$$' $(RELEASE_DIR)/$(4)
grep -q ', differences: 1$$' $(RELEASE_DIR)/$(4)
endef

check-release-sources-fails:
	$(release_copy)
	$(call release_check,$(RELEASE_COPY),$(RELEASE_DIR)/copy.txt)
	$(call release_byte_changed,"s/32'h4D474C02;/32'h4D474C03;/",rtl/mg_regs.sv,rtl/mg_regs.sv,rtl_byte.txt)
	$(call release_byte_changed,'s/^0x000    ID                 RO      0x4D474C02 /0x000    ID                 RO      0x4D474C03 /',doc/interface.rst,doc/interface.rst#Registers,table_byte.txt)
	$(release_copy)
	sed -i '/^Release 3.0 is the 148.5 MHz speed grade/i Release 4.0 keeps the registers of release 3.0.\n' $(RELEASE_COPY)/doc/interface.rst
	! cmp -s doc/interface.rst $(RELEASE_COPY)/doc/interface.rst
	$(call release_check,$(RELEASE_COPY),$(RELEASE_DIR)/releases_text.txt)
	@echo "the release sources check rejects one byte changed in the RTL or the register table, as it must"

# RELEASE 4.0 SOURCES
# Release 4.1 changes metals only, so the head keeps release 4.0's RTL,
# model, testbench, design file, constraints, flow and sign-off
# configuration, and make signoff can still rebuild release 4.0 first.
RELEASE40_COMMIT := b35b08c
RELEASE40_MANIFEST := tests/release/release-4.0.sha256
RELEASE40_FOLDERS := rtl model tb flow
RELEASE40_FILES := design_148.json signoff/release-2.0.def constraints/mugwort_gl_func.sdc constraints/mugwort_gl_shift.sdc \
  signoff/mugwort_gl_compact.toml signoff/mugwort_gl_compact.limits.toml \
  tools/synth.tcl tools/pnr_settings.tcl tools/route_repair.tcl
RELEASE40_DIR := build/checks/release40
RELEASE40_COPY := $(RELEASE40_DIR)/copy

.PHONY: release40-manifest check-release40-sources check-release40-sources-fails

release40-manifest:
	python3 scripts/release_sources.py manifest --commit $(RELEASE40_COMMIT) --release 4.0 \
	  --folders $(RELEASE40_FOLDERS) --files $(RELEASE40_FILES) > $(RELEASE40_MANIFEST).new \
	  || { rm -f $(RELEASE40_MANIFEST).new; exit 1; }
	mv $(RELEASE40_MANIFEST).new $(RELEASE40_MANIFEST)

check-release40-sources:
	mkdir -p $(RELEASE40_DIR)
	$(call release_check,.,$(RELEASE40_DIR)/release_sources.txt,$(RELEASE40_MANIFEST))

# A copy of the sources must pass as it is, then fail with one byte changed
# in the TopMetal1 stripes' offset of the supply grid script, and again with
# one byte changed in the compact configuration's patience.
define release40_copy
rm -rf $(RELEASE40_COPY)
mkdir -p $(RELEASE40_COPY)
cp -r --parents $(RELEASE40_FOLDERS) $(RELEASE40_FILES) $(RELEASE40_COPY)/
endef

# $(1) sed expression, $(2) file, $(3) report
define release40_byte_changed
$(release40_copy)
sed -i $(1) $(RELEASE40_COPY)/$(2)
test $$(cmp -l $(2) $(RELEASE40_COPY)/$(2) | wc -l) -eq 1
! ( $(call release_check,$(RELEASE40_COPY),$(RELEASE40_DIR)/$(3),$(RELEASE40_MANIFEST)) )
grep -q '^CHANGED *$(2)$$' $(RELEASE40_DIR)/$(3)
grep -q ', differences: 1$$' $(RELEASE40_DIR)/$(3)
endef

check-release40-sources-fails:
	$(release40_copy)
	$(call release_check,$(RELEASE40_COPY),$(RELEASE40_DIR)/copy.txt,$(RELEASE40_MANIFEST))
	$(call release40_byte_changed,'s/-pitch 75.6 -offset 13.6$$/-pitch 75.6 -offset 13.7/',flow/pdn.tcl,flow_byte.txt)
	$(call release40_byte_changed,'s/^patience = 4$$/patience = 5/',signoff/mugwort_gl_compact.toml,config_byte.txt)
	@echo "the release 4.0 sources check rejects one byte changed in the flow or the compact configuration, as it must"
