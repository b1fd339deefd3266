# Sign-off of every level and the views for integration

SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_JOBS ?= $(THREADS)
HANDOFF_DIR = $(BUILD)/handoff
# The p2m revision has configurations of its own, with their [frozen] tables
CONFIG_SUFFIX = $(if $(filter-out base,$(REV)),-$(REV))

.PHONY: signoff signoff-kvf_bank signoff-kvf_top handoff handoff-kvf_bank handoff-kvf_top

# Each level from a clean checkout to GDS, then the sign-off command and the
# project's own checks; the bank first, since the top reads its views
signoff: signoff-kvf_bank signoff-kvf_top

signoff-kvf_bank: bank-gds bank-abstract
	signoff run signoff/kvf_bank$(CONFIG_SUFFIX).toml -D rev=$(REV) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/kvf_bank-$(REV)
	$(MAKE) checks-bank REV=$(REV)

# Flat timing reads the parasitics that each level's own sign-off run
# extracted, since the router's extractor refuses the routed top
signoff-kvf_top: top-gds
	signoff run signoff/kvf_top$(CONFIG_SUFFIX).toml -D rev=$(REV) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/kvf_top-$(REV)
	$(MAKE) checks-top check-flat-top REV=$(REV) FLAT_TOP_STAGE=6_final \
		FLAT_TOP_SPEF=$(SIGNOFF_DIR)/kvf_top-$(REV)/parasitics/SS.spef \
		FLAT_BANK_SPEF=$(SIGNOFF_DIR)/kvf_bank-$(REV)/parasitics/SS.spef

# Views for the chip, for each level from the layout that its own sign-off run
# read. Nothing is laid out again here: the flow's results and the run must
# stand in the build, or the target stops and names what is missing. Only the
# top's LEF and Liberty are written here, from that run's parasitics.
HANDOFF_FOLDER = $(HANDOFF_DIR)/$(1)-$(REV)
SIGNOFF_RUN = $(SIGNOFF_DIR)/$(1)-$(REV)

# $(call handoff_inputs,LEVEL,FILES)
define handoff_inputs
	@missing=0; for file in $(2); do \
		test -f $$file || { echo "handoff $(1)-$(REV): no $$file"; missing=$$((missing + 1)); }; done; \
	if [ $$missing -gt 0 ]; then echo "handoff $(1)-$(REV): stopped, $$missing inputs missing. The views are taken" \
		"from a laid-out level and its own sign-off run, and neither is built here"; exit 1; fi
endef

# $(call handoff_level,LEVEL,FLOW FOLDER): layout, views, netlist, database, parasitics, constraints and the
# report, with the checksums of them all
define handoff_level
	rm -rf $(call HANDOFF_FOLDER,$(1))
	mkdir -p $(call HANDOFF_FOLDER,$(1))
	cp $(2)/6_final.gds $(call HANDOFF_FOLDER,$(1))/$(1).gds
	cp $(2)/6_final.def $(call HANDOFF_FOLDER,$(1))/$(1).def
	cp $(2)/6_final.v $(call HANDOFF_FOLDER,$(1))/$(1).v
	cp $(2)/6_final.odb $(call HANDOFF_FOLDER,$(1))/$(1).odb
	cp $(2)/$(1).lef $(call HANDOFF_FOLDER,$(1))/
	for corner in slow typical fast; do cp $(2)/$(1)_$$corner.lib $(call HANDOFF_FOLDER,$(1))/ || exit 1; done
	for corner in SS TT FF; do \
		cp $(call SIGNOFF_RUN,$(1))/parasitics/$$corner.spef $(call HANDOFF_FOLDER,$(1))/$(1)_$$corner.spef || exit 1; done
	cp constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc $(call HANDOFF_FOLDER,$(1))/
	cp $(call SIGNOFF_RUN,$(1))/report.json $(call HANDOFF_FOLDER,$(1))/
	$(PYTHON) scripts/signoff_excerpt.py $(call HANDOFF_FOLDER,$(1))/report.json --out $(call HANDOFF_FOLDER,$(1))/report.txt
	cd $(call HANDOFF_FOLDER,$(1)) && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "handoff $(1)-$(REV): $$(ls $(call HANDOFF_FOLDER,$(1)) | wc -l) files in $(call HANDOFF_FOLDER,$(1))"
endef

HANDOFF_RUN_FILES = report.json parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef
HANDOFF_LAYOUT = 6_final.gds 6_final.def 6_final.v 6_final.odb
HANDOFF_BANK_INPUTS = $(addprefix $(BANK_DIR)/,$(HANDOFF_LAYOUT) kvf_bank.lef kvf_bank_slow.lib kvf_bank_typical.lib \
	kvf_bank_fast.lib) $(addprefix $(SIGNOFF_DIR)/kvf_bank-$(REV)/,$(HANDOFF_RUN_FILES))
HANDOFF_TOP_INPUTS = $(addprefix $(TOP_DIR)/,$(HANDOFF_LAYOUT)) $(addprefix $(SIGNOFF_DIR)/kvf_top-$(REV)/,$(HANDOFF_RUN_FILES)) \
	$(addprefix $(BANK_DIR)/,kvf_bank.lef kvf_bank_slow.lib kvf_bank_typical.lib kvf_bank_fast.lib)

handoff: handoff-kvf_bank handoff-kvf_top

handoff-kvf_bank:
	$(call handoff_inputs,kvf_bank,$(HANDOFF_BANK_INPUTS))
	$(PYTHON) scripts/signoff_inputs.py $(SIGNOFF_DIR)/kvf_bank-$(REV)/report.json --build $(BUILD)
	$(call handoff_level,kvf_bank,$(BANK_DIR))

handoff-kvf_top:
	$(call handoff_inputs,kvf_top,$(HANDOFF_TOP_INPUTS))
	$(PYTHON) scripts/signoff_inputs.py $(SIGNOFF_DIR)/kvf_top-$(REV)/report.json --build $(BUILD)
	$(MAKE) top-abstract REV=$(REV) BUILD=$(BUILD) THREADS=$(THREADS)
	$(call handoff_level,kvf_top,$(TOP_DIR))

# Pin map of the top for the integration notes, from its routed DEF:
# make pin-map PIN_MAP_RUN="top-full-9, commit edf8c2b"
.PHONY: pin-map
pin-map:
	@test -n "$(PIN_MAP_RUN)" || { echo "pin-map: PIN_MAP_RUN must name the run that made the routed top"; exit 1; }
	@test -f $(TOP_DIR)/6_final.def || { echo "pin-map: no routed top $(TOP_DIR)/6_final.def"; exit 1; }
	$(PYTHON) scripts/pin_map.py $(TOP_DIR)/6_final.def --run "$(PIN_MAP_RUN)" --out doc/pin_map.rst

# IR-drop feed points: the bank's where the top's M7 straps land on its M6
# straps, the top's where the chip's M8 pairs land on its M7 straps
.PHONY: ir-sources ir-sources-top
ir-sources: $(BANK_DIR)/5_2_route.def
	$(PYTHON) scripts/ir_sources.py bank $(BANK_DIR)/5_2_route.def flow/common/supply.tcl signoff/kvf_bank.sources.toml
ir-sources-top: $(TOP_DIR)/6_final.def
	$(PYTHON) scripts/ir_sources.py top $(TOP_DIR)/6_final.def flow/common/supply.tcl signoff/kvf_top.sources.toml
