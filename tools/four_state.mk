# Four-state reset check in the simulator (Poppy)

FOUR_STATE_DIR   ?= build/four_state
FOUR_STATE_TOP   ?= l1d_four_state_tb
FOUR_STATE_FLAGS ?= --threads 1 --build-threads $(THREADS) --timescale 1ns/1ps

.PHONY: four-state four-state-sim

four-state:
	@echo "== four-state: unknown control outputs after reset, in four-state simulation"
	FOUR_STATE_DIR=$(FOUR_STATE_DIR) scripts/four_state_check.sh

# Run by the script, with the file list it writes; registers and memories start unknown
four-state-sim:
	$(SIM) sim -f $(FOUR_STATE_DIR)/files.f --top $(FOUR_STATE_TOP) $(FOUR_STATE_FLAGS)
