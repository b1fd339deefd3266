# Bad-input cases of the project's own checks: make check-cases

CASES_DIR = $(BUILD)/cases
CASES_THREADS ?= 1
CASES ?= scan-bank-enable scan-bank-input scan-top-swap slvt-bank slvt-top utilization-bank channels-top \
	clock-bank clock-top floorplan-bank-macro floorplan-bank-clock floorplan-bank-chain floorplan-top-orient \
	floorplan-top-chain flow-gate-unlisted flow-gate-unparsed flow-gate-no-hold flow-gate-no-drc reset-stat-inv-busy \
	flat-bank-parasitics inputs-bank-moved excerpt-unknown-status macros-p2m spacing-bank-side spacing-bank-end

.PHONY: check-cases

# The flat case reads the bank's parasitics that make check-flat-top extracts into $(BUILD)/checks-flat
check-cases:
	$(PYTHON) tests/run_cases.py --build $(BUILD) --rev $(REV) --out $(CASES_DIR) --make "$(MAKE)" \
		--python $(PYTHON) --router "$(ROUTER)" --threads $(CASES_THREADS) $(CASES)

# The reset check of the reset case runs on the RTL under CASES_RTL_DIR in place of rtl/
ifneq ($(CASES_RTL_DIR),)
RESET_CHECK_RTL = $(patsubst rtl/%,$(CASES_RTL_DIR)/%,$(BENCH_RTL))
endif

# Counterexample traces of the models' seeded faults, kept with the cases
MODEL_TRACES = kvf_messages-1 kvf_messages-2 kvf_bank_pipe-1 kvf_bank_pipe-2 kvf_bank_pipe-3 kvf_bank_pipe-4 \
	kvf_bank_pipe-5 kvf_bank_pipe-6 kvf_bank_pipe_dereg-7

.PHONY: model-traces
model-traces: $(addprefix model-fault-,$(MODEL_TRACES))
	$(PYTHON) tests/cases/murphi/keep_traces.py $(MODEL_BUILD)
