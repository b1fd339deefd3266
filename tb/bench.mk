# Top-level testbench in Verilator

BENCH_PERIOD ?= 0.833
BENCH_JOBS ?= 3

# Another revision builds from the patched copy that make p2m-rtl leaves, and each of its runs tells
# the bench the revision. The copy may not exist when make starts, so its files are left to the shell.
ifeq ($(REV),base)
BENCH_DIR ?= $(BUILD)/tb
BENCH_RTL ?= rtl/kvf_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv)) rtl/kvf_top.sv $(sort $(wildcard models/*.sv))
BENCH_RTL_DEPS = $(BENCH_RTL)
BENCH_REV_ARG =
else
BENCH_DIR ?= $(BUILD)/tb-$(REV)
BENCH_RTL ?= $(BUILD)/$(REV)/rtl/kvf_pkg.sv $(BUILD)/$(REV)/rtl/lib/*.sv $(BUILD)/$(REV)/rtl/bank/*.sv \
             $(BUILD)/$(REV)/rtl/top/*.sv $(BUILD)/$(REV)/rtl/kvf_top.sv $(sort $(wildcard models/*.sv))
BENCH_RTL_DEPS = $(BUILD)/$(REV)/rtl.stamp $(sort $(wildcard models/*.sv))
BENCH_REV_ARG = +rev=$(REV)
endif
BENCH_BIN := $(BENCH_DIR)/obj/kvf_tb
BENCH_SOURCES := model/kvf_ref_pkg.sv tb/kvf_tb_pkg.sv tb/kvf_tb_fetch.sv tb/kvf_tb_ahb.sv tb/kvf_tb.sv

# One run per entry (test:seed, and :ones to start every register and variable at 1 rather than at random);
# a run passes when its last line is BENCH PASS
BENCH_RUNS_base = workload random_bank one_queue misses faults dereg registers:1:ones shared_queue resets reset_xfer \
                  random:1 random:2
BENCH_RUNS_p2m = $(BENCH_RUNS_base) p2m:1
BENCH_RUNS ?= $(BENCH_RUNS_$(REV))

.PHONY: bench bench-build bench-run

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL_DEPS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --top-module kvf_tb --Mdir $(BENCH_DIR)/obj -o kvf_tb $(BENCH_RTL) $(BENCH_SOURCES)

# make bench-run TEST=faults SEED=3
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +verilator+seed+$(or $(SEED),1) +test=$(TEST) +seed=$(or $(SEED),1) $(BENCH_REV_ARG) +period_ns=$(BENCH_PERIOD)

bench: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/logs
	status=0; \
	for run in $(BENCH_RUNS); do \
	  start_values=; case $$run in *:ones) start_values=+verilator+rand+reset+1; run=$${run%:ones};; esac; \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  log=$(BENCH_DIR)/logs/$$test-$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +verilator+seed+$$seed +test=$$test +seed=$$seed $(BENCH_REV_ARG) +period_ns=$(BENCH_PERIOD) $$start_values \
	    > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $$log | tail -n 1); \
	  figures=$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' '); \
	  printf '%-16s %6.2f s  %s %s\n' "$$test:$$seed" $$(awk "BEGIN { print $$end - $$start }") "$$result" "$$figures"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# Four-state reset check; its simulator commands stand with the tools
include tools/sim.mk
