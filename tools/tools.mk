# Tools of the flow and their commands; the other make fragments reach them only through these variables

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTH_THREADS ?= 3

# Synthesis of each level at the slow corner, from the checkout's RTL or from SYNTH_RTL_DIR. A
# generated RTL folder names the file that its own rule makes last as SYNTH_RTL_STAMP, so that a
# netlist waits for the folder even when it does not exist yet.
SYNTH_DIR = $(BUILD)/synth
SYNTH_RTL_DIR ?= rtl
SYNTH_RTL_STAMP ?=
SYNTH_RTL := $(wildcard $(SYNTH_RTL_DIR)/*.sv $(SYNTH_RTL_DIR)/*/*.sv)

.PHONY: synth synth-kvf_bank synth-kvf_top
synth: synth-kvf_bank synth-kvf_top
synth-kvf_bank: $(SYNTH_DIR)/kvf_bank-$(REV)/synth.v
synth-kvf_top: $(SYNTH_DIR)/kvf_top-$(REV)/synth.v

# $(call synthesize,LEVEL,FOLDER,RTL_FOLDER): one level's netlist and reports into FOLDER
define synthesize
	mkdir -p $(2)
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) $(SYNTH_THREADS) $(3) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

$(SYNTH_DIR)/%-$(REV)/synth.v: tools/synth.tcl constraints/%.sdc constraints/%.func.sdc $(SYNTH_RTL) $(SYNTH_RTL_STAMP)
	$(call synthesize,$*,$(@D),$(SYNTH_RTL_DIR))

