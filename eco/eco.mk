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
$(P2M_DIR)/rtl.stamp: eco/p2m.patch $(P2M_SOURCES)
	rm -rf $(P2M_RTL) $@
	mkdir -p $(P2M_DIR)
	cp -R rtl $(P2M_RTL)
	patch -d $(P2M_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/p2m.patch \
		> $(P2M_DIR)/patch.log 2>&1 || { cat $(P2M_DIR)/patch.log; echo "p2m: the patch does not apply cleanly to rtl/"; exit 1; }
	touch $@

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
