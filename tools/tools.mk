# Tools of the flow and their commands; the other make fragments reach them only through these variables

SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTH_THREADS ?= 3

# Synthesis of each level at the slow corner, from the checkout's RTL
SYNTH_DIR = $(BUILD)/synth
SYNTH_RTL := $(wildcard rtl/*.sv rtl/*/*.sv)

.PHONY: synth synth-kvf_bank synth-kvf_top
synth: synth-kvf_bank synth-kvf_top
synth-kvf_bank: $(SYNTH_DIR)/kvf_bank-$(REV)/synth.v
synth-kvf_top: $(SYNTH_DIR)/kvf_top-$(REV)/synth.v

$(SYNTH_DIR)/%-$(REV)/synth.v: tools/synth.tcl constraints/%.sdc constraints/%.func.sdc $(SYNTH_RTL)
	mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl $* $(@D) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# Equivalence with the RTL of each level's last layout netlist, scan held off
EQUIV_DIR = $(BUILD)/equiv
EQUIV_BANK_NETLIST ?= $(BUILD)/kvf_bank-$(REV)/5_2_route.v
EQUIV_TOP_NETLIST ?= $(BUILD)/kvf_top-$(REV)/5_1_grt.v

.PHONY: equiv equiv-kvf_bank equiv-kvf_top
equiv: equiv-kvf_bank equiv-kvf_top
equiv-kvf_bank:
	tools/equiv.sh kvf_bank $(EQUIV_BANK_NETLIST) $(SYNTH_DIR)/kvf_bank-$(REV)/stages $(EQUIV_DIR)/kvf_bank-$(REV) $(SYNTH_THREADS)
equiv-kvf_top:
	tools/equiv.sh kvf_top $(EQUIV_TOP_NETLIST) $(SYNTH_DIR)/kvf_top-$(REV)/stages $(EQUIV_DIR)/kvf_top-$(REV) $(SYNTH_THREADS)
