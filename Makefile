# Ashford-KVF build: bench, models, flow for both levels, sign-off and hand-off

REV ?= base
BUILD ?= build
THREADS ?= 4

.PHONY: all ci

all: ci

-include eco/eco.mk
-include tools/tools.mk
-include tb/bench.mk
-include model/murphi/model.mk
-include flow/flow.mk
-include signoff/signoff.mk
-include scripts/checks.mk
-include tests/cases.mk

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh
