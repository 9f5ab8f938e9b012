# Patched bench runs on netlists
#
# Release 1.2's routed netlists must fail the extended runs, each with its fault's message, and
# the ECO netlists must pass them. A case whose netlists are not given is not run, and that
# counts as a failure.

ECO_BENCH_NETLIST_DIR   ?= $(ECO_DIR)/bench_netlists
ECO_BENCH_NETLIST_RUNS  ?= parity misses recycle
ECO_BENCH_NETLIST_JOBS  ?= 3
ECO_BENCH_NETLIST_SEED  ?= 1
ECO_BENCH_NETLIST_LIMIT ?= 900
RELEASE_TOP_NETLIST     ?= build/l1d/results/asap7/l1d/base/6_final.v
RELEASE_BANK_NETLIST    ?= build/l1d/abstract/l1d_bank.v
ECO_TOP_NETLIST         ?=
ECO_BANK_NETLIST        ?=

# Name of the ECO case and its work folder, for netlists other than the routed ones
ECO_NETLIST_CASE        ?= eco-routed

# Compile without optimization, since the build of a netlist takes far longer than its runs
ECO_BENCH_NETLIST_MAKEFLAGS ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

# Message by which each run on release 1.2 must fail
eco_fault_parity := a response whose data is another line's
eco_fault_misses := a read that waits while an entry is free
eco_fault_recycle := a new global ID that waits past its turn

.PHONY: eco-bench-netlists

eco-bench-netlists: eco-src
	@passed=0; failed=0; start=$$SECONDS; \
	export ECO_BENCH_WORK=$(ECO_BENCH_NETLIST_DIR) ECO_BENCH_SRC=$(ECO_SRC) ECO_BENCH_SEED=$(ECO_BENCH_NETLIST_SEED) \
	       ECO_BENCH_JOBS=$(ECO_BENCH_NETLIST_JOBS) ECO_BENCH_TIMEOUT=$(ECO_BENCH_NETLIST_LIMIT) \
	       ECO_BENCH_VERILATOR=$(BENCH_VERILATOR) ECO_BENCH_MAKEFLAGS="$(ECO_BENCH_NETLIST_MAKEFLAGS)" \
	       PLATFORM_DIR=$(KIT_DIR); \
	mkdir -p $(ECO_BENCH_NETLIST_DIR); \
	rm -f $(ECO_BENCH_NETLIST_DIR)/summary.txt; \
	$(foreach run,$(ECO_BENCH_NETLIST_RUNS), \
	    log=$(ECO_BENCH_NETLIST_DIR)/release-routed-$(run).out; \
	    rm -f $$log; \
	    echo "== eco-bench-netlists: release 1.2 routed netlists, $(run), expected to fail"; \
	    ECO_BENCH_RTL=rtl scripts/eco_bench_netlist.sh release-routed \
	        $(RELEASE_TOP_NETLIST) $(RELEASE_BANK_NETLIST) $(run) 2>&1 | tee $$log; \
	    code=$${PIPESTATUS[0]}; \
	    if (( code == 1 )) && grep -q "ERROR .*$(eco_fault_$(run))" $(ECO_BENCH_NETLIST_DIR)/release-routed/$(run).log; then \
	        line="eco-bench-netlists: expected failure release-routed $(run): $(eco_fault_$(run))"; \
	        passed=$$((passed + 1)); \
	    else \
	        line="eco-bench-netlists: FAIL release-routed $(run): no failure by \"$(eco_fault_$(run))\" (exit $$code)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	    echo "$$line" | tee -a $(ECO_BENCH_NETLIST_DIR)/summary.txt;) \
	$(foreach run,$(ECO_BENCH_NETLIST_RUNS), \
	    log=$(ECO_BENCH_NETLIST_DIR)/$(ECO_NETLIST_CASE)-$(run).out; \
	    rm -f $$log; \
	    echo "== eco-bench-netlists: ECO netlists, $(run), expected to pass"; \
	    if [ -z "$(ECO_TOP_NETLIST)" ] || [ -z "$(ECO_BANK_NETLIST)" ]; then \
	        line="eco-bench-netlists: FAIL $(ECO_NETLIST_CASE) $(run): not run, ECO_TOP_NETLIST and ECO_BANK_NETLIST must both be given"; \
	        failed=$$((failed + 1)); \
	    else \
	        ECO_BENCH_RTL=$(ECO_SRC)/rtl scripts/eco_bench_netlist.sh $(ECO_NETLIST_CASE) \
	            $(ECO_TOP_NETLIST) $(ECO_BANK_NETLIST) $(run) 2>&1 | tee $$log; \
	        code=$${PIPESTATUS[0]}; \
	        if (( code == 0 )); then \
	            line="eco-bench-netlists: PASS $(ECO_NETLIST_CASE) $(run)"; \
	            passed=$$((passed + 1)); \
	        else \
	            line="eco-bench-netlists: FAIL $(ECO_NETLIST_CASE) $(run) (exit $$code), see $$log"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    fi; \
	    echo "$$line" | tee -a $(ECO_BENCH_NETLIST_DIR)/summary.txt;) \
	echo "eco-bench-netlists: $$((SECONDS - start)) s"; \
	cat $(ECO_BENCH_NETLIST_DIR)/summary.txt; \
	echo "$$passed as expected, $$failed failed"; \
	(( failed == 0 ))
