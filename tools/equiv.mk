# Equivalence of each level's last layout netlist with its RTL

EQUIV_LEVELS := kvf_bank kvf_top
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS ?= 3
EQUIV_BUDGET ?= 300
EQUIV_STAGES ?= 6_final 5_3_eco 5_2_route 5_1_grt 4_cts 3_3_place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# Fields of a level's design file
equiv_field = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))[sys.argv[2]])' designs/$(1).json $(2))
equiv_clocks = $(shell $(PYTHON) -c 'import json, sys; print(*[c["port"] for c in json.load(open(sys.argv[1]))["clocks"]])' designs/$(1).json)
equiv_quote = $(shell printf "'%s', " $(1) | sed 's/, $$//')
equiv_reset = $(shell $(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1]))["reset"]; print("%s: %d" % (r["port"], r["active"] == "high"))' designs/$(1).json)

# Cells of every Vt at SS, and the macros that the kit has views of; any
# other macro is a hardened level and stays a black box
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
equiv_macro_libs = $(wildcard $(patsubst %,$(EQUIV_LIB_DIR)/%.lib,$(call equiv_field,$(1),macros)))
equiv_boxes = $(filter-out $(notdir $(basename $(call equiv_macro_libs,$(1)))),$(call equiv_field,$(1),macros))
equiv_libs = $(realpath $(EQUIV_CELL_LIBS) $(call equiv_macro_libs,$(1)))

# Both levels let an x of the RTL take any value. The top's RTL leaves x in
# the AHB bridge's ready logic and in reads past the seventh entry of the
# response FIFOs. In the bank the replay engine's register number has no reset
# and reads past the eighteenth merge register give x, which reaches the
# translation macros' write data between writes, so no netlist can pass free.
EQUIV_GOLDEN_X_kvf_bank := dont_care
EQUIV_GOLDEN_X_kvf_top := dont_care

# The bank's proof starts from its reset, held for the four cycles after which
# the checker finds no more registers set. The top keeps its power-up start.
EQUIV_RESET_CYCLES_kvf_bank := 4

# A level's proof, in build/equiv/LEVEL. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder and reads
# from in/. EQUIV_CANDIDATE proves a given comparison netlist instead.
.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS))
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@command -v $(ROUTER) > /dev/null || { echo "equiv: $(ROUTER) is not installed"; exit 1; }
	@test -d $(SYNTH_DIR)/$*-$(REV)/stages || { echo "equiv: no synthesis stages in $(SYNTH_DIR)/$*-$(REV)"; exit 1; }
	rm -rf $(EQUIV_DIR)/$* && mkdir -p $(EQUIV_DIR)/$*/in
	@start=$$(date +%s); \
	stage=$$(for stage in $(EQUIV_STAGES); do test -f $(BUILD)/$*-$(REV)/$$stage.odb && { echo $$stage; break; }; done); \
	test -n "$$stage" || { echo "equiv: no layout database of $* with its scan chains"; exit 1; }; \
	echo "equiv: $* from $$stage" | tee $(EQUIV_DIR)/$*/stage.txt; \
	EQUIV_DATABASE=$(BUILD)/$*-$(REV)/$$stage.odb EQUIV_NETLIST=$(EQUIV_DIR)/$*/$$stage.v \
	EQUIV_COMPARE=$(EQUIV_DIR)/$*/in/net.v $(ROUTER) -exit tools/equiv/netlist.tcl \
	> $(EQUIV_DIR)/$*/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/netlist.log; exit 1; }; \
	echo "equiv: netlist written in $$(( $$(date +%s) - start )) s"
	$(if $(EQUIV_CANDIDATE),cp $(EQUIV_CANDIDATE) $(EQUIV_DIR)/$*/in/net.v)
	$(SYNTHESIS) ref --top $* $(addprefix --lib ,$(call equiv_libs,$*)) $(addprefix --blackbox ,$(call equiv_boxes,$*)) \
		--remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/$*/in/findings.txt \
		-o $(EQUIV_DIR)/$*/in/ref.v $(wildcard $(call equiv_field,$*,files)) \
		> $(EQUIV_DIR)/$*/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/ref.log; exit 1; }
	sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(call equiv_quote,$(call equiv_libs,$*))|" \
		-e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X_$*)|" -e "s|@CLOCKS@|$(call equiv_quote,$(call equiv_clocks,$*))|" \
		-e "s|@CONTROL_RULE@|$(if $(word 2,$(call equiv_clocks,$*)),off,on)|" \
		-e "s|@STAGES@|$(realpath $(SYNTH_DIR)/$*-$(REV)/stages)|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		tools/equiv/job.yaml > $(EQUIV_DIR)/$*/job.yaml
	$(if $(EQUIV_RESET_CYCLES_$*),printf 'reset: {%s}\nreset_cycles: %s\n' '$(call equiv_reset,$*)' $(EQUIV_RESET_CYCLES_$*) >> $(EQUIV_DIR)/$*/job.yaml)
	@cd $$(realpath $(EQUIV_DIR)/$*) && start=$$(date +%s); \
	$(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log || tail -5 run.log; \
	echo "equiv: $* exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
