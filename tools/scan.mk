# Scan shift simulation of a stitched netlist: poppy runs the testbench and file list that
# scripts/scan_shift.py writes into FOLDER, gate level from X with the kit's cell models

SCAN_THREADS ?= 2

# $(call scan_simulate,FOLDER)
define scan_simulate
	$(SIMULATOR) sim -nospecify --threads $(SCAN_THREADS) -f $(1)/files.f --top scan_shift_tb \
		> $(1)/simulation.log 2>&1 || { tail -20 $(1)/simulation.log; echo "FAIL scan: the simulation stopped, see $(1)/simulation.log"; exit 1; }
endef
