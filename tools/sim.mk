# Four-state reset check of the top in poppy, from X, with the macro models. It passes only when poppy
# exits 0 and the run's last RESET CHECK line is the pass line, so a missing tool or a cut run fails.

RESET_CHECK_DIR ?= $(BUILD)/tb-reset-check
RESET_CHECK_RTL ?= $(BENCH_RTL)

.PHONY: reset-check

reset-check:
	mkdir -p $(RESET_CHECK_DIR)
	printf '%s\n' $(RESET_CHECK_RTL) tb/kvf_reset_tb.sv > $(RESET_CHECK_DIR)/files.f
	status=0; \
	$(SIMULATOR) sim -f $(RESET_CHECK_DIR)/files.f --top kvf_reset_tb --timescale 1ns/1ps --seed 1 --threads 3 \
	  --build-threads 3 > $(RESET_CHECK_DIR)/sim.log 2>&1 || status=$$?; \
	grep '^RESET CHECK' $(RESET_CHECK_DIR)/sim.log | head -n 25; \
	last=$$(grep '^RESET CHECK' $(RESET_CHECK_DIR)/sim.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$${last#RESET CHECK PASS}" = "$$last" ]; then \
	  echo "reset-check: FAIL (simulator exit $$status), log in $(RESET_CHECK_DIR)/sim.log"; exit 1; \
	fi; \
	echo "reset-check: pass"
