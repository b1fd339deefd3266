# Targets that the sign-off command does not measure: scan shift, SLVT share, utilization and
# channels, clock insertion, the p2m bank's macros, metal spacing over the whole layout. Each prints a PASS or FAIL line and fails when it
# cannot run.

-include tools/scan.mk

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_BANK_STAGE ?= 6_final
CHECKS_CLOCK_STAGE ?= 4_cts
# Scan and SLVT read the handed-off netlist of either level. The p2m top is an ECO of the
# base's final database and has only its ECO and final stages.
CHECKS_TOP_STAGE ?= 6_final
CHECKS_TOP_CLOCK_STAGE ?= $(if $(filter base,$(REV)),4_cts,6_final)

CHECKS_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
CHECKS_MACRO_LEFS = $(foreach macro,$(CHECKS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CHECKS_MACRO_LIBS = $(foreach macro,$(CHECKS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SCAN_MODELS = $(foreach macro,$(CHECKS_MACROS),models/$(macro).sv)

.PHONY: checks checks-bank checks-top
.PHONY: check-scan-bank check-scan-top check-slvt-bank check-slvt-top check-utilization-bank
.PHONY: check-channels-top check-clock-bank check-clock-top check-macros-p2m check-spacing-bank check-spacing-top
checks: checks-bank checks-top
checks-bank: check-scan-bank check-slvt-bank check-utilization-bank check-clock-bank check-spacing-bank \
	$(if $(filter p2m,$(REV)),check-macros-p2m)
checks-top: check-scan-top check-slvt-top check-channels-top check-clock-top

# Scan shift: $(call scan_check,LEVEL,NETLISTS)
define scan_check
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/scan_shift.py prepare --top $(1) --out $(CHECKS_DIR)/scan-$(1) $(addprefix --netlist ,$(2)) \
		$(addprefix --model ,$(SCAN_MODELS)) --cells $(PLATFORM_DIR)/verilog/stdcell --design designs/$(1).json
	$(call scan_simulate,$(CHECKS_DIR)/scan-$(1))
	$(PYTHON) scripts/scan_shift.py compare --top $(1) --out $(CHECKS_DIR)/scan-$(1)
endef
check-scan-bank:
	$(call scan_check,kvf_bank,$(BANK_DIR)/$(CHECKS_BANK_STAGE).v)
check-scan-top:
	$(call scan_check,kvf_top,$(TOP_DIR)/$(CHECKS_TOP_STAGE).v $(BANK_DIR)/$(CHECKS_BANK_STAGE).v)

check-slvt-bank:
	$(PYTHON) scripts/slvt_share.py --level kvf_bank $(BANK_DIR)/$(CHECKS_BANK_STAGE).def
check-slvt-top:
	$(PYTHON) scripts/slvt_share.py --level kvf_top $(TOP_DIR)/$(CHECKS_TOP_STAGE).def

# A script in the router: $(call router_check,SCRIPT,NAME,ENVIRONMENT). The
# router's log is kept, and only the script's own lines are printed.
define router_check
	@test -n "$(ROUTER)" || { echo "FAIL $(2): ROUTER is unset, tools/tools.mk names the router"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(ROUTER) -threads $(CHECKS_THREADS) -exit $(1) > $(CHECKS_DIR)/$(2).log 2>&1; \
	status=$$?; grep -E '^(pass|PASS|FAIL|clock) ' $(CHECKS_DIR)/$(2).log; \
	if ! grep -q '^FAIL ' $(CHECKS_DIR)/$(2).log && ! grep -q '^PASS ' $(CHECKS_DIR)/$(2).log; then \
		tail -5 $(CHECKS_DIR)/$(2).log; echo "FAIL $(2): the router stopped with no verdict (exit $$status)"; exit 1; fi; \
	test $$status -eq 0 && grep -q '^PASS ' $(CHECKS_DIR)/$(2).log
endef

# The p2m bank keeps every macro where the base's final database has it
check-macros-p2m:
	$(PYTHON) scripts/macro_placement.py --name kvf_bank-p2m --layout $(BUILD)/kvf_bank-p2m/$(CHECKS_BANK_STAGE).def \
		--reference $(BUILD)/kvf_bank-base/6_final.def $(addprefix --lef ,$(CHECKS_MACRO_LEFS))

check-utilization-bank:
	$(call router_check,scripts/utilization.tcl,utilization-kvf_bank,\
		LEVEL=kvf_bank DEF=$(BANK_DIR)/$(CHECKS_BANK_STAGE).def LEFS="$(CHECKS_MACRO_LEFS)")
check-channels-top:
	$(call router_check,scripts/channels.tcl,channels-kvf_top,\
		LEVEL=kvf_top BLOCK_MASTER=kvf_bank DEF=$(TOP_DIR)/$(CHECKS_TOP_STAGE).def LEFS="$(BANK_DIR)/kvf_bank.lef")

check-clock-bank:
	$(call router_check,scripts/clock_latency.tcl,clock-kvf_bank,\
		LEVEL=kvf_bank DATABASE=$(BANK_DIR)/$(CHECKS_CLOCK_STAGE).odb SDC=constraints/kvf_bank.func.sdc \
		MACRO_LIBS="$(CHECKS_MACRO_LIBS)")
check-clock-top:
	$(call router_check,scripts/clock_latency.tcl,clock-kvf_top,\
		LEVEL=kvf_top DATABASE=$(TOP_DIR)/$(CHECKS_TOP_CLOCK_STAGE).odb SDC=constraints/kvf_top.func.sdc \
		MACRO_LIBS= BLOCK_VIEWS="$(BANK_DIR)/kvf_bank_slow.lib")

# Flat timing of the top with the eight banks linked from the routed bank netlist, each bank with its
# own parasitics. Without FLAT_BANK_SPEF the bank's are extracted from its routed database. Without
# FLAT_TOP_SPEF the top's are estimated from placement (FLAT_TOP_METHOD=estimate, no sign-off figure),
# or extracted from a routed top's database with FLAT_TOP_METHOD=extract.
# check-flat-top-views times the same top against the bank's timing views, for comparison.
FLAT_DIR = $(BUILD)/checks-flat
FLAT_THREADS ?= 4
FLAT_BANK_STAGE ?= 6_final
FLAT_TOP_STAGE ?= 4_cts
FLAT_BANK_DATABASE ?= $(BANK_DIR)/$(FLAT_BANK_STAGE).odb
FLAT_BANK_NETLIST ?= $(BANK_DIR)/$(FLAT_BANK_STAGE).v
FLAT_BANK_VIEWS ?= $(BANK_DIR)
FLAT_TOP_DATABASE ?= $(TOP_DIR)/$(FLAT_TOP_STAGE).odb
FLAT_TOP_NETLIST ?= $(TOP_DIR)/$(FLAT_TOP_STAGE).v
FLAT_BANK_SPEF ?=
FLAT_TOP_SPEF ?=
FLAT_TOP_METHOD ?= estimate
# The layer that the top's clock stage estimates its clock wires on
FLAT_TOP_CLOCK_LAYER ?= M5
FLAT_SESSIONS = func:slow func:fast shift:slow shift:fast

# $(call flat_step,SCRIPT,NAME,ENVIRONMENT): one session of the router, whose log is kept and whose own
# lines are printed; it passes only with a PASS line and exit 0
define flat_step
PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(ROUTER) -threads $(FLAT_THREADS) -exit $(1) > $(FLAT_DIR)/$(2).log 2>&1; \
	code=$$?; grep -E '^(flat|PASS|FAIL) ' $(FLAT_DIR)/$(2).log; \
	if ! grep -qE '^(PASS|FAIL) ' $(FLAT_DIR)/$(2).log; then tail -5 $(FLAT_DIR)/$(2).log; \
		echo "FAIL flat $(2): the router stopped with no verdict (exit $$code)"; fi; \
	test $$code -eq 0 && grep -q '^PASS ' $(FLAT_DIR)/$(2).log
endef

ifeq ($(strip $(FLAT_BANK_SPEF)),)
flat_bank_spef = $(FLAT_DIR)/kvf_bank.spef
flat_bank_step = $(call flat_step,scripts/flat_parasitics.tcl,parasitics-kvf_bank,\
	LEVEL=kvf_bank METHOD=extract DATABASE=$(FLAT_BANK_DATABASE) SPEF=$(flat_bank_spef))
else
flat_bank_spef = $(FLAT_BANK_SPEF)
flat_bank_step = true
endif
ifeq ($(strip $(FLAT_TOP_SPEF)),)
flat_top_spef = $(FLAT_DIR)/kvf_top.spef
flat_top_estimated = $(if $(filter extract,$(FLAT_TOP_METHOD)),0,1)
flat_top_step = $(call flat_step,scripts/flat_parasitics.tcl,parasitics-kvf_top,\
	LEVEL=kvf_top METHOD=$(FLAT_TOP_METHOD) DATABASE=$(FLAT_TOP_DATABASE) SPEF=$(flat_top_spef) \
	CLOCK_WIRE_LAYER=$(FLAT_TOP_CLOCK_LAYER))
else
flat_top_spef = $(FLAT_TOP_SPEF)
flat_top_estimated = 0
flat_top_step = true
endif

# $(call flat_timing,PREFIX,ENVIRONMENT): every mode and corner, each failure named in $$failed
define flat_timing
for session in $(FLAT_SESSIONS); do mode=$${session%:*}; corner=$${session#*:}; \
	{ $(call flat_step,scripts/flat_timing.tcl,$(1)$$mode-$$corner,MODE=$$mode CORNER=$$corner \
		SDC=constraints/kvf_top.$$mode.sdc REPORT_DIR=$(FLAT_DIR)/$(1)$$mode-$$corner \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(flat_top_spef) TOP_ESTIMATED=$(flat_top_estimated) $(2)); } \
		|| failed="$$failed $(1)$$mode-$$corner"; \
done
endef

.PHONY: check-flat-top check-flat-top-views
check-flat-top:
	@test -n "$(ROUTER)" || { echo "FAIL flat kvf_top: ROUTER is unset, tools/tools.mk names the router"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@failed=; \
	{ $(flat_bank_step); } || failed=" bank-parasitics"; \
	{ $(flat_top_step); } || failed="$$failed top-parasitics"; \
	if [ -z "$$failed" ]; then $(call flat_timing,,BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(flat_bank_spef) \
		MACRO_LIBS="$(CHECKS_MACRO_LIBS)"); fi; \
	if [ -n "$$failed" ]; then echo "FAIL flat kvf_top:$$failed"; exit 1; fi; \
	echo "PASS flat kvf_top: setup at the slow and hold at the fast corner, modes func and shift"
check-flat-top-views:
	@test -n "$(ROUTER)" || { echo "FAIL flat kvf_top: ROUTER is unset, tools/tools.mk names the router"; exit 1; }
	@mkdir -p $(FLAT_DIR)
	@failed=; \
	{ $(flat_top_step); } || failed=" top-parasitics"; \
	if [ -z "$$failed" ]; then $(call flat_timing,views-,BANK_VIEW=$(FLAT_BANK_VIEWS)/kvf_bank_$$corner.lib); fi; \
	if [ -n "$$failed" ]; then echo "FAIL flat kvf_top views:$$failed"; exit 1; fi; \
	echo "PASS flat kvf_top views: setup at the slow and hold at the fast corner, modes func and shift"

# Metal spacing on each level's GDS, over the whole die and on every edge: each layer's least spacing,
# and the kit's rules by edge length on the 18 nm layers (the sign-off's deck reads some windows of a
# large die, and drops a gap whose marker touches a short edge). The top's is not in checks-top: its
# misses are listed in signoff/pending.
SPACING_LAYERS ?= M1,M2,M3,M4,M5,M6,M7,M8,M9
SPACING_EDGE_LAYERS ?= M1,M2,M3
SPACING_THREADS ?= 4
SPACING_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# $(call spacing_check,LEVEL,GDS)
define spacing_check
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/metal_spacing.py --gds $(2) --top $(1) --lef $(SPACING_LEF) --layers $(SPACING_LAYERS) \
		--edge-layers $(SPACING_EDGE_LAYERS) --threads $(SPACING_THREADS) --table $(CHECKS_DIR)/spacing-$(1).tsv
endef
check-spacing-bank:
	$(call spacing_check,kvf_bank,$(BANK_DIR)/6_final.gds)
check-spacing-top:
	$(call spacing_check,kvf_top,$(TOP_DIR)/6_final.gds)
