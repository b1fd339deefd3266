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

signoff-kvf_top: top-gds
	signoff run signoff/kvf_top$(CONFIG_SUFFIX).toml -D rev=$(REV) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/kvf_top-$(REV)
	$(MAKE) checks-top check-flat-top REV=$(REV) FLAT_TOP_STAGE=6_final FLAT_TOP_METHOD=extract

# Views for integration, from the final database and the level's own sign-off run
define handoff_level
	@test -d $(SIGNOFF_DIR)/$(1)-$(REV)/parasitics || { echo "handoff: no sign-off run of $(1) to take parasitics from"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/$(1)-$(REV)
	cp $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.def $(HANDOFF_DIR)/$(1)-$(REV)/
	cp $(SIGNOFF_DIR)/$(1)-$(REV)/parasitics/*.spef $(HANDOFF_DIR)/$(1)-$(REV)/
	cp constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)-$(REV)/
endef

handoff: handoff-kvf_bank handoff-kvf_top

handoff-kvf_bank: bank-gds bank-abstract
	$(call handoff_level,kvf_bank,$(BANK_DIR))
	cp $(BANK_DIR)/kvf_bank.lef $(BANK_DIR)/kvf_bank_slow.lib $(BANK_DIR)/kvf_bank_typical.lib \
		$(BANK_DIR)/kvf_bank_fast.lib $(HANDOFF_DIR)/kvf_bank-$(REV)/

handoff-kvf_top: top-gds
	$(call handoff_level,kvf_top,$(TOP_DIR))

# IR-drop feed points: the bank's where the top's M7 straps land on its M6
# straps, the top's where the chip's M8 pairs land on its M7 straps
.PHONY: ir-sources ir-sources-top
ir-sources: $(BANK_DIR)/5_2_route.def
	$(PYTHON) scripts/ir_sources.py bank $(BANK_DIR)/5_2_route.def flow/common/supply.tcl signoff/kvf_bank.sources.toml
ir-sources-top: $(TOP_DIR)/6_final.def
	$(PYTHON) scripts/ir_sources.py top $(TOP_DIR)/6_final.def flow/common/supply.tcl signoff/kvf_top.sources.toml
