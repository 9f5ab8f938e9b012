# Load hit latency on the netlists

LATENCY_DIR         ?= build/latency
LATENCY_RUN         ?= latency
LATENCY_SEED        ?= 1
LATENCY_JOBS        ?= 3
LATENCY_TIMEOUT     ?= 300
LATENCY_BANK_SYNTH  ?= build/l1d_bank/results/asap7/l1d_bank/base/1_2_yosys.v
LATENCY_BANK_ROUTED ?= build/l1d_bank/abstract/l1d_bank.v
LATENCY_TOP_SYNTH   ?= build/l1d/synth/l1d.v
LATENCY_TOP_ROUTED  ?= build/l1d/results/asap7/l1d/base/6_final.v
LATENCY_TOP_BANK    ?= build/l1d/abstract/l1d_bank.v
LATENCY_CASES       ?= rtl bank-synth bank-routed top-synth top-routed

# Compile without optimization, since the build of a netlist takes far longer than its run
LATENCY_MAKEFLAGS   ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

# Top and partition of each case, rtl for a level taken from rtl/
latency_rtl         := rtl rtl
latency_bank-synth  := rtl $(LATENCY_BANK_SYNTH)
latency_bank-routed := rtl $(LATENCY_BANK_ROUTED)
latency_top-synth   := $(LATENCY_TOP_SYNTH) $(LATENCY_TOP_BANK)
latency_top-routed  := $(LATENCY_TOP_ROUTED) $(LATENCY_TOP_BANK)

.PHONY: latency-netlists

latency-netlists:
	@passed=0; failed=0; start=$$SECONDS; \
	export LATENCY_WORK=$(LATENCY_DIR) LATENCY_RUN=$(LATENCY_RUN) LATENCY_SEED=$(LATENCY_SEED) \
	       LATENCY_JOBS=$(LATENCY_JOBS) LATENCY_TIMEOUT=$(LATENCY_TIMEOUT) LATENCY_VERILATOR=$(BENCH_VERILATOR) \
	       LATENCY_MAKEFLAGS="$(LATENCY_MAKEFLAGS)" PLATFORM_DIR=$(KIT_DIR); \
	mkdir -p $(LATENCY_DIR); \
	$(foreach case,$(LATENCY_CASES), \
	    echo "== latency-netlists: $(case)"; \
	    if [ -z "$(latency_$(case))" ]; then \
	        echo "latency: FAIL $(case) is not a case"; false; \
	    else \
	        scripts/latency_sim.sh $(case) $(latency_$(case)); \
	    fi 2>&1 | tee $(LATENCY_DIR)/$(case).log; \
	    if (( PIPESTATUS[0] == 0 )); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;) \
	echo "latency-netlists: $$((SECONDS - start)) s"; \
	grep -h "^latency: PASS\|^latency: FAIL" $(addprefix $(LATENCY_DIR)/,$(addsuffix .log,$(LATENCY_CASES))); \
	echo "$$passed passed, $$failed failed"; \
	(( failed == 0 ))
