# Layout flow of both levels: one database per stage, each stage started from the one before

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

BANK_DIR = $(BUILD)/kvf_bank-$(REV)
TOP_DIR = $(BUILD)/kvf_top-$(REV)
BANK_NETLIST ?= $(SYNTH_DIR)/kvf_bank-$(REV)/synth.v
TOP_NETLIST ?= $(SYNTH_DIR)/kvf_top-$(REV)/synth.v
BANK_SDC ?= constraints/kvf_bank.flow.sdc
BANK_VIEWS_SDC ?= constraints/kvf_bank.views.sdc
# Width of the M6 bands that the bank leaves to the top; empty keeps the bank's setting
TOP_M6_BAND ?=
TOP_SDC ?= constraints/kvf_top.flow.sdc

FLOW_COMMON := $(wildcard flow/common/*.tcl) $(wildcard tools/hooks/*.tcl)
BANK_SETUP := flow/kvf_bank/setup.tcl $(FLOW_COMMON)
TOP_SETUP := flow/kvf_top/setup.tcl $(FLOW_COMMON)

# One stage of one level: $(call flow_stage,FOLDER,SCRIPT,STAGE,SDC,NETLIST,MORE_ENVIRONMENT)
define flow_stage
	@test -n "$(ROUTER)" || { echo "ROUTER is unset: tools/tools.mk names the router"; exit 1; }
	mkdir -p $(1)/logs $(1)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1))/reports \
	NUM_CORES=$(THREADS) SDC_FILE=$(abspath $(4)) SYNTH_NETLIST_FILES=$(abspath $(5)) TOP_M6_BAND=$(TOP_M6_BAND) $(6) \
	$(ROUTER) -exit $(2) > $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

.PHONY: bank-floorplan bank-pdn bank-place bank-cts bank-grt bank-route bank-eco bank-final bank-gds bank-abstract \
	bank-picture bank-check
bank-floorplan: $(BANK_DIR)/2_1_floorplan.odb
bank-pdn: $(BANK_DIR)/2_2_pdn.odb
bank-place: $(BANK_DIR)/3_3_place.odb
bank-cts: $(BANK_DIR)/4_cts.odb
bank-route: $(BANK_DIR)/5_2_route.odb
bank-eco: $(BANK_DIR)/5_3_eco.odb
bank-final: $(BANK_DIR)/6_final.odb
bank-gds: $(BANK_DIR)/6_final.gds
bank-abstract: $(BANK_DIR)/kvf_bank.lef $(BANK_DIR)/kvf_bank_slow.lib $(BANK_DIR)/kvf_bank_typical.lib \
	$(BANK_DIR)/kvf_bank_fast.lib

$(BANK_DIR)/2_1_floorplan.odb: flow/kvf_bank/floorplan.tcl $(BANK_SETUP) $(BANK_NETLIST) $(BANK_SDC)
	$(call flow_stage,$(BANK_DIR),$<,2_1_floorplan,$(BANK_SDC),$(BANK_NETLIST))
$(BANK_DIR)/2_2_pdn.odb: flow/kvf_bank/pdn.tcl $(BANK_DIR)/2_1_floorplan.odb $(BANK_SETUP)
	$(call flow_stage,$(BANK_DIR),$<,2_2_pdn,$(BANK_SDC),$(BANK_NETLIST))
$(BANK_DIR)/3_3_place.odb: flow/kvf_bank/place.tcl $(BANK_DIR)/2_2_pdn.odb $(BANK_SETUP)
	$(call flow_stage,$(BANK_DIR),$<,3_place,$(BANK_SDC),$(BANK_NETLIST))
$(BANK_DIR)/4_cts.odb: flow/kvf_bank/clock.tcl $(BANK_DIR)/3_3_place.odb $(BANK_SETUP)
	$(call flow_stage,$(BANK_DIR),$<,4_cts,$(BANK_SDC),$(BANK_NETLIST))
$(BANK_DIR)/5_2_route.odb: flow/kvf_bank/route.tcl $(BANK_DIR)/4_cts.odb $(BANK_SETUP)
	$(call flow_stage,$(BANK_DIR),$<,5_route,$(BANK_SDC),$(BANK_NETLIST))
$(BANK_DIR)/5_3_eco.odb: flow/kvf_bank/eco.tcl $(BANK_DIR)/5_2_route.odb $(BANK_SETUP)
	$(call flow_stage,$(BANK_DIR),$<,5_3_eco,$(BANK_SDC),$(BANK_NETLIST))
$(BANK_DIR)/6_final.odb: flow/kvf_bank/final.tcl $(BANK_DIR)/5_3_eco.odb $(BANK_SETUP)
	$(call flow_stage,$(BANK_DIR),$<,6_final,$(BANK_SDC),$(BANK_NETLIST))

# GDS from the final DEF and the cells' own layouts; the kit's SRAM macros
# have none, so they stay empty cells
KLAYOUT ?= klayout
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BANK_DIR)/6_final.gds: flow/common/gds.py $(BANK_DIR)/6_final.odb
	$(KLAYOUT) -zz -rd in_def=$(abspath $(BANK_DIR))/6_final.def -rd top=kvf_bank \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(BANK_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd empty='fake.*' -rd out=$(abspath $@) -r $< > $(BANK_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(BANK_DIR)/logs/6_gds.log; exit 1; }

# Abstract of the bank for the top: LEF and timing views, one corner a session,
# from the final database so that the top balances its tree to the routed bank
ABSTRACT_STAGE ?= 6_final
$(BANK_DIR)/kvf_bank.lef $(BANK_DIR)/kvf_bank_slow.lib: flow/kvf_bank/abstract.tcl $(BANK_DIR)/$(ABSTRACT_STAGE).odb $(BANK_SETUP) $(BANK_VIEWS_SDC)
	$(call flow_stage,$(BANK_DIR),$<,abstract_slow,$(BANK_VIEWS_SDC),$(BANK_NETLIST),FLOW_CORNERS=slow ABSTRACT_STAGE=$(ABSTRACT_STAGE))
$(BANK_DIR)/kvf_bank_fast.lib: flow/kvf_bank/abstract.tcl $(BANK_DIR)/$(ABSTRACT_STAGE).odb $(BANK_SETUP) $(BANK_VIEWS_SDC)
	$(call flow_stage,$(BANK_DIR),$<,abstract_fast,$(BANK_VIEWS_SDC),$(BANK_NETLIST),FLOW_CORNERS=fast ABSTRACT_STAGE=$(ABSTRACT_STAGE))
$(BANK_DIR)/kvf_bank_typical.lib: flow/kvf_bank/abstract.tcl $(BANK_DIR)/$(ABSTRACT_STAGE).odb $(BANK_SETUP) $(BANK_VIEWS_SDC)
	$(call flow_stage,$(BANK_DIR),$<,abstract_typical,$(BANK_VIEWS_SDC),$(BANK_NETLIST),FLOW_CORNERS=typical ABSTRACT_STAGE=$(ABSTRACT_STAGE))

.PHONY: top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-rails top-final top-gds top-picture top-congestion top-check
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-rails: $(TOP_DIR)/5_4_rails.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

TOP_ENV = BANK_DIR=$(abspath $(BANK_DIR))
# The stage that the base top's final takes: the rail stage, which moves the
# cells listed in flow/kvf_top/rail_moves.tsv on the ECO's database (the ECO
# pads hold and lets the router go on from the detailed route's wires)
TOP_FINAL_FROM = 5_4_rails

ifeq ($(REV),base)
# The base top is placed and routed globally from the netlist of the RTL
# before the ready gates (eco/eco.mk); a patch that scripts/eco_patch.py
# derives from that layout's netlist and the netlist of rtl/ then brings in
# the ready gates ahead of the detailed route
TOP_PLACED_NETLIST = $(PLACED_NETLIST)
MEND_PATCH = $(TOP_DIR)/mend_patch.tcl
MEND_RENAMES = $(foreach unit,gth_ingress plc_ingress atm_ingress fill_dispatch,\
	--rename 'u_$(unit).u_skid.in_ready$$_SDFF_PP0_=u_$(unit).u_skid.ready_q$$_SDFF_PP0_') \
	--rename 'u_ahb_bridge.hreadyout$$_DFFE_PN1P_=u_ahb_bridge.ready_q$$_DFFE_PN1P_' \
	--rename 'u_ahb_bridge.hresp$$_DFFE_PN0P_=u_ahb_bridge.resp_q$$_DFFE_PN0P_'
MEND_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

$(TOP_DIR)/2_1_floorplan.odb: flow/kvf_top/floorplan.tcl $(TOP_SETUP) $(TOP_PLACED_NETLIST) $(TOP_SDC) \
		$(BANK_DIR)/kvf_bank.lef $(BANK_DIR)/kvf_bank_slow.lib $(BANK_DIR)/kvf_bank_fast.lib
	$(call flow_stage,$(TOP_DIR),$<,2_1_floorplan,$(TOP_SDC),$(TOP_PLACED_NETLIST),$(TOP_ENV))
$(TOP_DIR)/2_2_pdn.odb: flow/kvf_top/pdn.tcl $(TOP_DIR)/2_1_floorplan.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,2_2_pdn,$(TOP_SDC),$(TOP_PLACED_NETLIST),$(TOP_ENV))
$(TOP_DIR)/3_3_place.odb: flow/kvf_top/place.tcl $(TOP_DIR)/2_2_pdn.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,3_place,$(TOP_SDC),$(TOP_PLACED_NETLIST),$(TOP_ENV))
$(TOP_DIR)/4_cts.odb: flow/kvf_top/clock.tcl $(TOP_DIR)/3_3_place.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,4_cts,$(TOP_SDC),$(TOP_PLACED_NETLIST),$(TOP_ENV))
$(TOP_DIR)/5_1_grt.odb: flow/kvf_top/route.tcl $(TOP_DIR)/4_cts.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,5_1_grt,$(TOP_SDC),$(TOP_PLACED_NETLIST),$(TOP_ENV))

$(MEND_PATCH): scripts/eco_patch.py $(TOP_DIR)/5_1_grt.odb $(TOP_NETLIST) $(BANK_DIR)/kvf_bank.lef
	$(PYTHON) scripts/eco_patch.py --placed $(TOP_DIR)/5_1_grt.v --target $(TOP_NETLIST) \
		$(foreach lef,$(CELL_LEFS) $(BANK_DIR)/kvf_bank.lef,--lef $(lef)) \
		$(foreach lib,$(MEND_LIBERTY),--liberty $(lib)) $(MEND_RENAMES) \
		--inserted 'scan_out*' --inserted 'u_bank*/scan_in*' --out $@ > $(TOP_DIR)/mend_patch.log 2>&1 \
		|| { cat $(TOP_DIR)/mend_patch.log; exit 1; }
$(TOP_DIR)/5_1_patch.odb: flow/kvf_top/patch.tcl flow/kvf_top/mend.tcl $(MEND_PATCH) $(TOP_DIR)/5_1_grt.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,5_1_patch,$(TOP_SDC),$(TOP_NETLIST),$(TOP_ENV) MEND_PATCH=$(abspath $(MEND_PATCH)))

$(TOP_DIR)/5_2_route.odb: flow/kvf_top/detail.tcl $(TOP_DIR)/5_1_patch.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,5_2_route,$(TOP_SDC),$(TOP_NETLIST),$(TOP_ENV) ROUTE_FROM=5_1_patch)
$(TOP_DIR)/5_3_eco.odb: flow/kvf_top/eco.tcl $(TOP_DIR)/5_2_route.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,5_3_eco,$(TOP_SDC),$(TOP_NETLIST),$(TOP_ENV))
$(TOP_DIR)/5_4_rails.odb: flow/kvf_top/rails.tcl flow/kvf_top/rail_moves.tsv $(TOP_DIR)/5_3_eco.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,5_4_rails,$(TOP_SDC),$(TOP_NETLIST),$(TOP_ENV))
$(TOP_DIR)/6_final.odb: flow/kvf_top/final.tcl flow/kvf_top/pads.tcl $(TOP_DIR)/$(TOP_FINAL_FROM).odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,6_final,$(TOP_SDC),$(TOP_NETLIST),$(TOP_ENV) FINAL_FROM=$(TOP_FINAL_FROM))

else
# Another revision changes only the bank's logic, so its top is an ECO of
# the base top's final database with that revision's bank views, and is
# neither synthesized nor placed again. A first session times the start with
# the base bank's views, so that the ECO can tell the base's own misses from
# those that the new views bring.
ECO_START_DIR = $(BUILD)/kvf_top-base
BASE_BANK_DIR = $(BUILD)/kvf_bank-base
ECO_NETLIST = $(SYNTH_DIR)/kvf_top-base/synth.v
ECO_ENV = ECO_START=$(abspath $(ECO_START_DIR))/6_final.odb \
	ECO_START_METRICS=$(abspath $(ECO_START_DIR))/reports/$(TOP_FINAL_FROM).metrics \
	ECO_BASE_MISSES=$(abspath $(TOP_DIR))/reports/base_misses.txt BASE_BANK_DIR=$(abspath $(BASE_BANK_DIR))
$(TOP_DIR)/5_3_eco.odb: flow/kvf_top/p2m.tcl flow/kvf_top/p2m_base.tcl $(ECO_START_DIR)/6_final.odb \
		$(BANK_DIR)/kvf_bank.lef $(BANK_DIR)/kvf_bank_slow.lib $(BANK_DIR)/kvf_bank_fast.lib \
		$(BASE_BANK_DIR)/kvf_bank_slow.lib $(BASE_BANK_DIR)/kvf_bank_fast.lib $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),flow/kvf_top/p2m_base.tcl,5_3_base,$(TOP_SDC),$(ECO_NETLIST),$(ECO_ENV) BANK_DIR=$(abspath $(BASE_BANK_DIR)))
	$(call flow_stage,$(TOP_DIR),$<,5_3_eco,$(TOP_SDC),$(ECO_NETLIST),$(ECO_ENV) $(TOP_ENV))
$(TOP_DIR)/6_final.odb: flow/kvf_top/final.tcl flow/kvf_top/pads.tcl $(TOP_DIR)/5_3_eco.odb $(TOP_SETUP)
	$(call flow_stage,$(TOP_DIR),$<,6_final,$(TOP_SDC),$(ECO_NETLIST),$(TOP_ENV) FINAL_FROM=5_3_eco)
endif

# The top's GDS takes each bank's own GDS in place of its abstract
$(TOP_DIR)/6_final.gds: flow/common/gds.py $(TOP_DIR)/6_final.odb $(BANK_DIR)/6_final.gds
	$(KLAYOUT) -zz -rd in_def=$(abspath $(TOP_DIR))/6_final.def -rd top=kvf_top \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(abspath $(BANK_DIR))/kvf_bank.lef" \
		-rd gds="$(CELL_GDS) $(abspath $(BANK_DIR))/6_final.gds" \
		-rd empty='fake.*' -rd out=$(abspath $@) -r $< > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }

# Abstract of the top for the chip: LEF and timing views, one corner a session,
# on the parasitics of the top's own sign-off run. The routed database is no
# prerequisite, so that the hand-off never lays the top out again. It checks
# instead that the layout is still the one that the sign-off read.
TOP_VIEWS_SDC ?= constraints/kvf_top.views.sdc
TOP_SIGNOFF_SPEF = $(BUILD)/signoff/kvf_top-$(REV)/parasitics
TOP_VIEWS = $(TOP_DIR)/kvf_top.lef $(TOP_DIR)/kvf_top_slow.lib $(TOP_DIR)/kvf_top_typical.lib $(TOP_DIR)/kvf_top_fast.lib

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)

# $(call top_view,CORNER,SPEF CORNER)
define top_view
	@test -f $(TOP_DIR)/6_final.odb || { echo "top views: no routed top $(TOP_DIR)/6_final.odb"; exit 1; }
	@test -f $(BANK_DIR)/kvf_bank_$(1).lib || { echo "top views: no bank view $(BANK_DIR)/kvf_bank_$(1).lib"; exit 1; }
	$(call flow_stage,$(TOP_DIR),flow/kvf_top/abstract.tcl,abstract_$(1),$(TOP_VIEWS_SDC),$(TOP_NETLIST),\
		$(TOP_ENV) FLOW_CORNERS=$(1) ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(abspath $(TOP_SIGNOFF_SPEF))/$(2).spef)
endef
TOP_VIEW_INPUTS = flow/kvf_top/abstract.tcl $(TOP_SETUP) $(TOP_VIEWS_SDC) constraints/kvf_top.flow.sdc \
	constraints/kvf_top.func.sdc constraints/kvf_top.sdc
$(TOP_DIR)/kvf_top.lef $(TOP_DIR)/kvf_top_slow.lib &: $(TOP_VIEW_INPUTS) $(TOP_SIGNOFF_SPEF)/SS.spef
	$(call top_view,slow,SS)
$(TOP_DIR)/kvf_top_typical.lib: $(TOP_VIEW_INPUTS) $(TOP_SIGNOFF_SPEF)/TT.spef
	$(call top_view,typical,TT)
$(TOP_DIR)/kvf_top_fast.lib: $(TOP_VIEW_INPUTS) $(TOP_SIGNOFF_SPEF)/FF.spef
	$(call top_view,fast,FF)
$(TOP_SIGNOFF_SPEF)/%.spef:
	@echo "top views: no sign-off parasitics $@; the top's sign-off run writes them"; exit 1

# Pictures: the layout from the DEF by the open tools' viewer, offscreen, and
# the top's congestion map from the router's report
BANK_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PICTURE_STAGE ?= 3_3_place
define flow_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(2)" \
	PICTURE_DEF=$(1)/$(PICTURE_STAGE).def PICTURE_POWER=$(3) PICTURE_RESOLUTION=$(4) \
	PICTURE_FILE=$(abspath $(1))/reports/$(PICTURE_STAGE).png \
	$(OPENROAD) -exit flow/common/picture.tcl > $(1)/logs/picture.log 2>&1
endef
bank-picture:
	$(call flow_picture,$(BANK_DIR),$(BANK_LEFS),false,0.1)
# The top is drawn at 0.25 um a pixel, where the channels' cells still show, and
# scaled down for the documents
PICTURE_WIDTH ?= 1000
top-picture:
	$(call flow_picture,$(TOP_DIR),$(abspath $(BANK_DIR))/kvf_bank.lef,false,0.25)
	$(KLAYOUT) -zz -rd src=$(abspath $(TOP_DIR))/reports/$(PICTURE_STAGE).png \
		-rd dst=$(abspath $(TOP_DIR))/reports/$(PICTURE_STAGE)-small.png -rd width=$(PICTURE_WIDTH) -r flow/common/picture_scale.py
# The rail stage's moves, from the base top's ECO database and the drop tables
# and instance power of a sign-off run on a layout with the same placement
# (RAIL_RUN names that run in the table's header); not part of the build
RAIL_SIGNOFF ?= $(BUILD)/signoff/kvf_top-base
rail-moves:
	@test -n "$(RAIL_RUN)" || { echo "rail-moves: RAIL_RUN names the sign-off run"; exit 1; }
	$(PYTHON) scripts/rail_moves.py --def $(BUILD)/kvf_top-base/5_3_eco.def --lef $(CELL_LEFS) \
		--power $(RAIL_SIGNOFF)/power/instances.tsv --ir $(RAIL_SIGNOFF)/ir --run $(RAIL_RUN) \
		--goal-mv 34 --out flow/kvf_top/rail_moves.tsv
top-congestion: $(TOP_DIR)/5_1_grt.odb
	$(PYTHON) scripts/congestion_map.py --def $(TOP_DIR)/5_1_grt.def --lef $(BANK_DIR)/kvf_bank.lef \
		--report $(TOP_DIR)/reports/congestion.rpt --png $(TOP_DIR)/reports/congestion.png

# Floorplan and scan rules on the placed design and the flow's settings
CHECK_STAGE ?= 3_3_place
define flow_check
	LEVEL=$(1) REV=$(REV) DEF=$(2)/$(CHECK_STAGE).def LEFS="$(3)" SETTINGS=flow/$(1)/setup.tcl \
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_LAYER=$(4) $(OPENROAD) -exit scripts/check_floorplan.tcl \
	> $(2)/reports/check_floorplan.txt 2>&1; status=$$?; grep -E '^(pass|FAIL|check_floorplan)' $(2)/reports/check_floorplan.txt; \
	grep -q '^check_floorplan .* 0 failed' $(2)/reports/check_floorplan.txt && test $$status -eq 0
endef
bank-check: $(BANK_DIR)/$(CHECK_STAGE).odb
	$(call flow_check,kvf_bank,$(BANK_DIR),$(BANK_LEFS),M6)
top-check: $(TOP_DIR)/$(CHECK_STAGE).odb
	$(call flow_check,kvf_top,$(TOP_DIR),$(BANK_LEFS) $(abspath $(BANK_DIR))/kvf_bank.lef,M7)
