# Testbench command line of the simulator (Poppy)

BENCH_SIM       ?= poppy
BENCH_SIM_FLAGS ?= --threads 2 --build-threads 2 --timescale 1ns/1ps --cache $(BENCH_DIR)/sim/cache

# $(1): file list, $(2): run name
bench_sim_command = $(BENCH_SIM) sim -f $(1) --top l1d_tb --seed $(BENCH_SEED) $(BENCH_SIM_FLAGS) \
                    +test=$(2) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)

-include tools/four_state.mk
