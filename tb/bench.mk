# Testbench runs

BENCH_DIR       ?= build/bench
BENCH_SEED      ?= 1
BENCH_PERIOD_NS ?= 0.952
BENCH_JOBS      ?= 2
BENCH_RUNS      ?= workload conflicts misses stores recycle control errors reset review random state parity

# Plusargs of a run besides +test and +seed, as the design descriptions give them.
# The parity run arms the tag macro model's read upset (rtl/models/fakeram_32x46.v).
BENCH_ARGS_parity := +fakeram_32x46_upset_mask=7ffffffff +fakeram_32x46_upset_match=35a6c91e7 +fakeram_32x46_upset_bit=0
bench_args = case $(1) in (parity) echo "$(BENCH_ARGS_parity)";; esac

BENCH_RTL := rtl/l1d_pkg.sv $(filter-out rtl/l1d_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.v))
BENCH_TB  := tb/l1d_tb_pkg.sv tb/l1d_tb_scoreboard_pkg.sv tb/l1d_tb_env_pkg.sv \
             tb/l1d_tb_port_if.sv tb/l1d_tb_l2_if.sv \
             tb/l1d_tb_port_driver.sv tb/l1d_tb_response_monitor.sv tb/l1d_tb_l2_model.sv \
             tb/l1d_tb_latency_monitor.sv tb/l1d_tb_reset_checker.sv tb/l1d_tb_watchdog.sv \
             tb/l1d_tb_runs.sv tb/l1d_tb.sv
BENCH_CASES := $(sort $(wildcard tests/cases/*.txt))

# Verilator build, with the options that sign-off uses
BENCH_VERILATOR       ?= verilator
BENCH_VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps --top-module l1d_tb \
                         -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                         --x-initial unique --x-assign unique -j $(BENCH_JOBS)
BENCH_PROGRAM := $(BENCH_DIR)/verilator/obj/bench

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "== bench: building the testbench in Verilator"
	$(BENCH_VERILATOR) $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/verilator/obj -o bench \
	    $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

# A run passes when it exits with 0 and its last line before the simulator's own report is BENCH PASS
define bench_verdict
	if (( code != 0 )) || grep -q "BENCH FAIL\|%Error\|%Fatal" $(1) || \
	   [ "$$(grep -v '^FIGURE \|^- ' $(1) | grep -v '^\s*$$' | tail -1)" != "BENCH PASS" ]; then \
	    echo "bench: $(2) failed, see $(1)"; \
	    grep -m 3 "ERROR\|BENCH FAIL" $(1) | sed 's/^/    /'; \
	    failed=$$((failed + 1)); \
	else \
	    echo "bench: $(2) passed ($$(grep '^FIGURE ' $(1) | sed 's/^FIGURE //' | paste -sd, - | sed 's/,/, /g'))"; \
	    passed=$$((passed + 1)); \
	fi
endef

.PHONY: bench bench-build bench-sim

bench-build: $(BENCH_PROGRAM)

bench: $(BENCH_PROGRAM) $(BENCH_CASES)
	@passed=0; failed=0; start=$$SECONDS; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/verilator/$$run.log; \
	    timeout 300 $(BENCH_PROGRAM) +verilator+seed+$(BENCH_SEED) +test=$$run $$($(call bench_args,$$run)) \
	        +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    $(call bench_verdict,$$log,$$run); \
	done; \
	echo "bench: $$((SECONDS - start)) s of runs in Verilator"; \
	echo "$$passed passed, $$failed failed"; \
	(( failed == 0 ))

# Simulator runs, with the command line from tools/bench.mk
bench-sim: $(BENCH_RTL) $(BENCH_TB) $(BENCH_CASES)
	@$(if $(bench_sim_command),true,echo "bench-sim: tools/bench.mk is not included"; exit 1)
	@mkdir -p $(BENCH_DIR)/sim
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/sim/files.f
	@passed=0; failed=0; start=$$SECONDS; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/sim/$$run.log; \
	    timeout 900 $(call bench_sim_command,$(BENCH_DIR)/sim/files.f,$$run) $$($(call bench_args,$$run)) > $$log 2>&1; \
	    code=$$?; \
	    $(call bench_verdict,$$log,$$run); \
	done; \
	echo "bench-sim: $$((SECONDS - start)) s of runs in the simulator"; \
	echo "$$passed passed, $$failed failed"; \
	(( failed == 0 ))
