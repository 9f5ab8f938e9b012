# Zeolite-L1D build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
SIGNOFF     ?= signoff
THREADS     ?= 3
KIT_DIR     ?= build/kit/asap7
SIGNOFF_OUT ?= build/signoff
# Cores for each whole sign-off run (make signoff-bank, make signoff-top)
SIGNOFF_JOBS ?= 8
# Threads of every stage that make signoff rebuilds, whatever THREADS is given, since the
# recorded layouts and their checksums were made with this count
REBUILD_THREADS := 4
LEVELS      := l1d_bank l1d
# Sign-off configurations of release 1.3's engineering change, on the patched copies
ECO_LEVELS  := l1d_bank_eco l1d_eco

# CI limits: each step, and the whole sequence (seconds)
CI_STEP_TIMEOUT ?= 3600
CI_THREADS      ?= 8
CI_BUDGET       ?= 9000
CI_LOGS         ?= build/ci

export FLOW_HOME

-include tools/tools.mk
-include tools/synth.mk
-include tools/equiv.mk
-include tools/bench.mk
-include tb/bench.mk
-include tb/latency.mk
-include model/model.mk
-include flow/l1d_bank/flow.mk
-include flow/l1d/flow.mk
-include scripts/coupling.mk
-include eco/eco.mk

# Build products; a flow include may set them first
BANK_BUILD         ?= build/l1d_bank
TOP_BUILD          ?= build/l1d
TOP_SYNTH_NETLIST  ?= $(TOP_BUILD)/synth/l1d.v
BANK_PLACED_DEF    ?= $(BANK_BUILD)/results/asap7/l1d_bank/base/3_3_place_gp.def
WITHDRAWN_SCAN     ?=

.PHONY: help kit check-withdrawn check-withdrawn-kit check-withdrawn-bank \
        design-json design-json-check signoff-validate \
        signoff-function $(addprefix signoff-function-,$(LEVELS)) \
        early $(addprefix early-,$(LEVELS)) synth ci

help:
	@echo "Targets:"
	@echo "  kit                   run-time copy of the ASAP7 platform in $(KIT_DIR), without the withdrawn macro"
	@echo "  check-withdrawn       look for the withdrawn macro in the kit copy and in $(BANK_BUILD) and $(TOP_BUILD)"
	@echo "  design-json           write designs/l1d.json and designs/l1d_bank.json from rtl/ and tb/"
	@echo "  design-json-check     fail if the committed design descriptions are not what the generator writes"
	@echo "  signoff-validate      read both sign-off configurations, and compare the locked files"
	@echo "  synth                 synthesize both levels"
	@echo "  signoff-function      sign-off checks lock, design, bench, mutants and coverage on each level, frozen and patched"
	@echo "  bench, bench-sim      every testbench run in Verilator, or in the simulator"
	@echo "  four-state            four-state simulation: no control output unknown after reset"
	@echo "  model                 the two protocol models (outside CI)"
	@echo "  place-bank, place-top each level through placement (the top through global route)"
	@echo "  signoff-bank          bank partition from synthesis to GDS and views, its sign-off run, scan shift and targets"
	@echo "  views-bank            LEF, Liberty at SS, TT and FF, netlist and SPEF of the routed partition"
	@echo "  signoff               every level from a clean build through its sign-off run, then the summary"
	@echo "  own-checks            the summary of own checks and sign-off runs that make signoff left in $(OWN_CHECKS_DIR)"
	@echo "  own-checks-test       the summary on made-up logs: listed misses pass, other failures fail"
	@echo "  stage-checksums       sha256 of each stage's database and final files of both levels, releases 1.2 and 1.3"
	@echo "  eco-signoff           release 1.3's two levels (new runs on the patched RTL), own checks and sign-off runs"
	@echo "  eco-bank-patch        the partition's patch of E1: the changed registers' cones over release 1.2's netlist"
	@echo "  eco-bank-final        the partition's layout ECO of E1 on release 1.2's routed database, to GDS"
	@echo "  eco-signoff-bank-layout  the layout ECO's [frozen] exceptions checked, then its whole sign-off run"
	@echo "  eco-scan-sim-bank-layout scan shift through the layout ECO's netlist"
	@echo "  eco-abstract-contract the partition ECO's LEF and M6 metal against release 1.2's abstract"
	@echo "  eco-top-final         the top's layout ECO of E2 on release 1.2's routed top, to the merged GDS"
	@echo "  eco-layout-signoff    both layout ECOs of run 28, their own checks and whole sign-off runs"
	@echo "  eco-handoff-layout    the hand-off of both layout ECOs (eco-handoff-trial-layout times it)"
	@echo "  handoff               partition and top views, GDS, SDC by mode, kit script and MANIFEST.csv in $(HANDOFF)"
	@echo "  handoff-trial         time both levels from the files in $(HANDOFF) alone, with the kit copy's cells"
	@echo "  early                 constraints and taps of the placed bank and of the synthesized top"
	@echo "  ci                    the CI sequence, ending with a count of passed and failed steps"
	@echo "  tool-versions         each tool's version (tools/README.rst names the tools)"
	@echo "Variables: THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) KIT_DIR=$(KIT_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT)"

# Kit copy
kit:
	@echo "== kit: copying the platform to $(KIT_DIR)"
	scripts/kit_setup.sh $(KIT_DIR)

# Withdrawn macro
check-withdrawn:
	@echo "== check-withdrawn: kit copy and layout builds"
	scripts/check_withdrawn.sh $(KIT_DIR) $(wildcard $(BANK_BUILD) $(TOP_BUILD)) $(WITHDRAWN_SCAN)

check-withdrawn-kit:
	@echo "== check-withdrawn-kit: $(KIT_DIR)"
	scripts/check_withdrawn.sh $(KIT_DIR)

check-withdrawn-bank:
	@echo "== check-withdrawn-bank: $(BANK_BUILD)"
	scripts/check_withdrawn.sh $(BANK_BUILD)

# Design descriptions (generated)
design-json:
	@echo "== design-json: writing designs/*.json"
	$(PYTHON) scripts/design_json.py

design-json-check:
	@echo "== design-json-check: designs/*.json against the generator"
	$(PYTHON) scripts/design_json.py --check

# Sign-off configurations
signoff-validate:
	@echo "== signoff-validate: configurations and locked files"
	$(foreach level,$(LEVELS) $(ECO_LEVELS) l1d_bank_layout_eco l1d_layout_eco,$(SIGNOFF) validate signoff/$(level).toml &&) $(SIGNOFF) lock

# Synthesis of both levels (rules in the tools include)
synth: synth-bank synth-top

# Function checks from the sources, on the frozen and on the patched RTL and bench
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

signoff-function: $(addprefix signoff-function-,$(LEVELS) $(ECO_LEVELS))

$(addprefix signoff-function-,$(ECO_LEVELS)): eco-src

$(addprefix signoff-function-,$(LEVELS) $(ECO_LEVELS)): signoff-function-%:
	@echo "== signoff-function-$*: lock, design, bench, mutants and coverage"
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function_$*

# Constraints and taps before routing
early: $(addprefix early-,$(LEVELS))

early-l1d_bank: $(BANK_PLACED_DEF)
	@echo "== early-l1d_bank: constraints and taps on $<"
	$(SIGNOFF) run signoff/l1d_bank.toml -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/early_l1d_bank

early-l1d: $(TOP_SYNTH_NETLIST)
	@echo "== early-l1d: constraints on $<"
	$(SIGNOFF) run signoff/l1d.toml -j $(THREADS) --early $< --out $(SIGNOFF_OUT)/early_l1d

# CI sequence
CI_STEPS := kit check-withdrawn-kit design-json-check own-checks-test coupling-screen-test signoff-validate \
            signoff-function-l1d signoff-function-l1d_bank signoff-function-l1d_eco signoff-function-l1d_bank_eco \
            ci-place-bank check-withdrawn-bank ci-equiv-bank \
            early-l1d_bank abstract-bank-early early-l1d ci-check-floorplan four-state \
            eco-check-fill-gates-test eco-check-fill-gates eco-four-state

ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; number=0; start=$$SECONDS; \
	for step in $(CI_STEPS); do \
	    number=$$((number + 1)); \
	    log=$(CI_LOGS)/$$number-$$step.log; \
	    if (( SECONDS - start > $(CI_BUDGET) )); then \
	        echo "ci: step $$number ($$step) not run, the time budget of $(CI_BUDGET) s is spent: failed"; \
	        failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "ci: step $$number, $$step"; \
	    step_start=$$SECONDS; \
	    timeout --kill-after=60 $(CI_STEP_TIMEOUT) $(MAKE) --no-print-directory THREADS=$(CI_THREADS) $$step 2>&1 | tee $$log; \
	    status=$${PIPESTATUS[0]}; \
	    if grep -q "No rule to make target '$$step'" $$log; then \
	        echo "ci: step $$number, $$step is not defined yet: failed"; \
	        failed=$$((failed + 1)); \
	    elif (( status == 124 || status == 137 )); then \
	        echo "ci: step $$number, $$step timed out after $(CI_STEP_TIMEOUT) s: failed"; \
	        failed=$$((failed + 1)); \
	    elif (( status != 0 )); then \
	        echo "ci: step $$number, $$step failed (exit $$status, $$((SECONDS - step_start)) s)"; \
	        failed=$$((failed + 1)); \
	    else \
	        echo "ci: step $$number, $$step passed ($$((SECONDS - step_start)) s)"; \
	        passed=$$((passed + 1)); \
	    fi; \
	done; \
	echo "ci: logs in $(CI_LOGS), $$((SECONDS - start)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	(( failed == 0 ))

# Every level from a clean build through sign-off, the partition first
# Each own check and sign-off run leaves its log and exit code in OWN_CHECKS_DIR, and the
# summary prints every one of them at the end; its result is the target's. It fails when
# a check failed on anything that scripts/own_misses.tsv and signoff/pending do not list,
# or did not run because a rebuild step before it failed; a listed miss prints as MISS
# with its figure.
OWN_CHECKS_DIR ?= build/checks
OWN_CHECK = OWN_CHECKS_DIR=$(abspath $(OWN_CHECKS_DIR)) bash scripts/own_check.sh
OWN_CHECK_NAMES = scan-sim-bank check-targets-bank signoff-l1d_bank \
                  check-targets-top flat-timing-top scan-sim-top signoff-l1d $(ECO_OWN_CHECK_NAMES)

.PHONY: signoff own-checks
signoff:
	rm -rf $(OWN_CHECKS_DIR)
	$(MAKE) --no-print-directory signoff-bank || echo "signoff: signoff-bank failed, see the summary"
	$(MAKE) --no-print-directory signoff-top || echo "signoff: signoff-top failed, see the summary"
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-layout-signoff
	$(MAKE) --no-print-directory own-checks

# The summary alone, on the logs that the last make signoff left
own-checks:
	@$(PYTHON) scripts/own_checks.py $(OWN_CHECKS_DIR) $(OWN_CHECK_NAMES)

# The summary on made-up logs: listed misses pass, every other failure fails
.PHONY: own-checks-test
own-checks-test:
	@echo "== own-checks-test: the summary of own checks on made-up logs"
	bash tests/own_checks_test.sh

# Checksums of every stage's database of both levels, for comparing a rebuild line by line
.PHONY: stage-checksums
STAGE_CHECKSUM_LEVELS = l1d_bank=build/l1d_bank/results/asap7/l1d_bank/base l1d=build/l1d/results/asap7/l1d/base \
	l1d_bank_r13=$(ECO_BANK_RESULTS) l1d_eco=build/eco/l1d/results/asap7/l1d/base
stage-checksums:
	@echo "== stage-checksums: both levels of release 1.2 and of release 1.3"
	bash scripts/stage_checksums.sh build $(STAGE_CHECKSUM_LEVELS)

# Hand-off views of both levels, from the final layouts
HANDOFF ?= build/handoff
HANDOFF_MODES := func shift

.PHONY: handoff
# Once the partition's views exist its files are taken as they stand: going through its flow
# targets again would stream its GDS anew after the top and its sign-off were built on it.
handoff: $(if $(wildcard $(BANK_VIEWS)/l1d_bank.lef),,views-bank) $(TOP_RESULTS)/6_final.gds
	@echo "== handoff: views in $(HANDOFF)"
	@for file in $(BANK_VIEWS)/l1d_bank.lef $(BANK_VIEWS)/l1d_bank.v $(BANK_RESULTS)/6_final.gds $(BANK_RESULTS)/6_final.v \
	    $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/l1d_bank_$(corner).lib $(BANK_VIEWS)/l1d_bank_$(corner).spef); do \
	    test -s $$file || { echo "handoff: $$file is missing: run make views-bank first"; exit 1; }; done
	mkdir -p $(HANDOFF)
	cp $(BANK_VIEWS)/l1d_bank.lef $(BANK_VIEWS)/l1d_bank.v $(HANDOFF)/
	cp $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/l1d_bank_$(corner).lib $(BANK_VIEWS)/l1d_bank_$(corner).spef) $(HANDOFF)/
	cp $(BANK_RESULTS)/6_final.gds $(HANDOFF)/l1d_bank.gds
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/l1d.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/l1d.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/l1d.spef
	cp scripts/kit_setup.sh $(HANDOFF)/kit_setup.sh
	$(foreach mode,$(HANDOFF_MODES),\
		HANDOFF_LEVEL=l1d_bank HANDOFF_MODE=$(mode) HANDOFF_NETLIST=$(abspath $(BANK_RESULTS))/6_final.v \
		HANDOFF_SPEF=$(abspath $(BANK_VIEWS))/l1d_bank_SS.spef HANDOFF_SDC=$(abspath $(HANDOFF))/l1d_bank.$(mode).sdc \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) $(PNR) -no_init -no_splash -exit scripts/handoff_sdc.tcl \
		> $(HANDOFF)/l1d_bank.$(mode).log 2>&1 || (tail -5 $(HANDOFF)/l1d_bank.$(mode).log; exit 1);\
		HANDOFF_LEVEL=l1d HANDOFF_MODE=$(mode) HANDOFF_NETLIST=$(abspath $(TOP_RESULTS))/6_final.v \
		HANDOFF_SPEF=$(abspath $(TOP_RESULTS))/6_final.spef HANDOFF_SDC=$(abspath $(HANDOFF))/l1d.$(mode).sdc \
		HANDOFF_BANK_LIB=$(abspath $(BANK_VIEWS))/l1d_bank_SS.lib \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) $(PNR) -no_init -no_splash -exit scripts/handoff_sdc.tcl \
		> $(HANDOFF)/l1d.$(mode).log 2>&1 || (tail -5 $(HANDOFF)/l1d.$(mode).log; exit 1);)
	$(PYTHON) scripts/handoff_manifest.py write $(HANDOFF) --bank-views $(BANK_VIEWS) --bank-results $(BANK_RESULTS) \
		--top-results $(TOP_RESULTS) --top-views $(TOP_BANK_DIR) --kit-setup scripts/kit_setup.sh
	@ls -l $(HANDOFF)

# Trial of the hand-off folder as a new user reads it, with the kit copy's cells
# Each case times in a session of its own, and the logs stay outside the folder.
HANDOFF_TRIAL_LOGS ?= build/handoff_trial

.PHONY: handoff-trial
handoff-trial:
	@echo "== handoff-trial: $(HANDOFF) with the cells of $(KIT_DIR)"
	$(PYTHON) scripts/handoff_manifest.py check $(HANDOFF)
	HANDOFF_DIR=$(abspath $(HANDOFF)) PLATFORM_DIR=$(abspath $(KIT_DIR)) HANDOFF_TRIAL_LOGS=$(abspath $(HANDOFF_TRIAL_LOGS)) \
		HANDOFF_TRIAL_TIMER='$(PNR)' $(PNR) -no_init -no_splash -exit scripts/handoff_trial.tcl
