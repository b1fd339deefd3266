# p2m revision: the RTL patch on a copy of rtl/, and its bank synthesized and placed in the base floorplan

P2M_DIR = $(BUILD)/p2m
P2M_RTL = $(P2M_DIR)/rtl
P2M_BANK_DIR = $(BUILD)/kvf_bank-p2m
P2M_NETLIST = $(SYNTH_DIR)/kvf_bank-p2m/synth.v
P2M_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv)

# With REV=p2m every netlist comes from the patched copy, so the Makefile reads this file ahead of
# the synthesis rule
ifeq ($(REV),p2m)
SYNTH_RTL_DIR ?= $(P2M_RTL)
SYNTH_RTL_STAMP ?= $(P2M_DIR)/rtl.stamp
endif

.PHONY: p2m-rtl p2m-synth p2m-place p2m-check p2m-patch

p2m-rtl: $(P2M_DIR)/rtl.stamp

# Without fuzz every hunk's context must match rtl/ exactly, or the copy fails
# $(call patched_rtl,FOLDER,PATCH,NAME): a copy of rtl/ in FOLDER/rtl with the patch applied
define patched_rtl
	rm -rf $(1)/rtl $(1)/rtl.stamp
	mkdir -p $(1)
	cp -R rtl $(1)/rtl
	patch -d $(1) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(2) \
		> $(1)/patch.log 2>&1 || { cat $(1)/patch.log; echo "$(3): the patch does not apply cleanly to rtl/"; exit 1; }
	touch $(1)/rtl.stamp
endef

$(P2M_DIR)/rtl.stamp: eco/p2m.patch $(P2M_SOURCES)
	$(call patched_rtl,$(P2M_DIR),eco/p2m.patch,p2m)

# Same synthesis script and settings as base, reading the patched copy
p2m-synth: p2m-rtl
	$(MAKE) synth-kvf_bank REV=p2m SYNTH_RTL_DIR=$(P2M_RTL)

# Same floorplan script as base, so outline, macros and pins are the base's
p2m-place: p2m-synth
	$(MAKE) bank-place REV=p2m BANK_NETLIST=$(P2M_NETLIST) BANK_DIR=$(P2M_BANK_DIR)

# Floorplan rules, partition utilization against the p2m limit included
p2m-check: p2m-place
	$(MAKE) bank-check REV=p2m BANK_NETLIST=$(P2M_NETLIST) BANK_DIR=$(P2M_BANK_DIR)

# Rewrite the patch from an edited copy of rtl/: make p2m-patch P2M_EDIT=FOLDER
p2m-patch:
	test -d "$(P2M_EDIT)/bank" || { echo "p2m: P2M_EDIT must name an edited copy of rtl/"; exit 1; }
	rm -rf $(P2M_DIR)/diff
	mkdir -p $(P2M_DIR)/diff/a $(P2M_DIR)/diff/b
	cp -R rtl $(P2M_DIR)/diff/a/rtl
	cp -R $(P2M_EDIT) $(P2M_DIR)/diff/b/rtl
	cd $(P2M_DIR)/diff && { diff -ruN a/rtl b/rtl > p2m.diff; test $$? -eq 1; }
	sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(P2M_DIR)/diff/p2m.diff > eco/p2m.patch

# Base top: the RTL that its layout is placed from, a copy of rtl/ with the
# patch, and its netlist by the same synthesis script and settings. The ECO
# stage of the base top brings in the rest from the netlist of rtl/ itself.
PLACED_DIR = $(BUILD)/placed
PLACED_RTL = $(PLACED_DIR)/rtl
PLACED_NETLIST = $(PLACED_DIR)/synth/kvf_top-base/synth.v

.PHONY: placed-rtl placed-synth
placed-rtl: $(PLACED_DIR)/rtl.stamp
placed-synth: $(PLACED_NETLIST)

$(PLACED_DIR)/rtl.stamp: eco/placed.patch $(P2M_SOURCES)
	$(call patched_rtl,$(PLACED_DIR),eco/placed.patch,placed)

$(PLACED_NETLIST): $(PLACED_DIR)/rtl.stamp tools/synth.tcl constraints/kvf_top.sdc constraints/kvf_top.func.sdc
	$(call synthesize,kvf_top,$(@D),$(PLACED_RTL))
