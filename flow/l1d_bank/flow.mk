# Bank partition flow targets

BANK_DIR := flow/l1d_bank
BANK_BUILD := build/l1d_bank
BANK_RESULTS := $(BANK_BUILD)/results/asap7/l1d_bank/base
BANK_REPORTS := $(BANK_BUILD)/reports/asap7/l1d_bank/base
BANK_LOGS := $(BANK_BUILD)/logs/asap7/l1d_bank/base
BANK_PLACED := $(BANK_RESULTS)/3_3_place_gp
BANK_VIEWS := $(BANK_BUILD)/abstract
BANK_SIGNOFF := build/signoff/l1d_bank
BANK_CORNERS := SS TT FF

# The platform's list is replaced on the command line, where DFFHQx4 joins it, since the
# platform would overwrite a list in the design's settings.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BANK_PNR_PATH = $(or $(OPENROAD_EXE),$(shell command -v $(PNR)))
BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(BANK_DIR)/stages.mk \
	DESIGN_CONFIG=$(abspath $(BANK_DIR)/config.mk) OPENROAD_EXE=$(BANK_PNR_PATH) \
	DONT_USE_CELLS='$(BANK_DONT_USE)' CTS_SKEW_OPTION='$(PNR_CTS_SKEW_OPTION)' \
	-o $(abspath $(BANK_RESULTS))/1_2_yosys.v -o $(abspath $(BANK_RESULTS))/1_2_yosys.sdc

# Settings for sessions of our own on the flow's results
BANK_SESSION = RESULTS_DIR=$(abspath $(BANK_RESULTS)) REPORTS_DIR=$(abspath $(BANK_REPORTS)) \
	PLATFORM_DIR=$(abspath $(KIT_DIR)) SDC_FILE=$(abspath constraints/l1d_bank.func.sdc)

# Hand the netlist and constraints to the flow; a new one restarts it from the database
$(BANK_RESULTS)/1_2_yosys.v: $(BANK_BUILD)/synth/l1d_bank.v
	@mkdir -p $(@D)
	cp $< $@
	rm -f $(BANK_RESULTS)/1_synth.odb

$(BANK_RESULTS)/1_2_yosys.sdc: constraints/l1d_bank.func.sdc constraints/l1d_bank.drive.sdc
	@mkdir -p $(@D)
	echo "source $(abspath constraints/l1d_bank.func.sdc)" > $@
	rm -f $(BANK_RESULTS)/1_synth.odb

.PHONY: bank-kit
bank-kit:
	@test -f $(KIT_DIR)/config.mk || bash scripts/kit_setup.sh $(KIT_DIR)

# Floorplan, grid, scan and global placement
.PHONY: place-bank
place-bank: $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_2_yosys.sdc bank-kit
	$(BANK_FLOW) $(abspath $(BANK_PLACED)).odb
	@cat $(BANK_REPORTS)/outline.rpt $(BANK_REPORTS)/place_cells.rpt
	@sed -n '1,6p' $(BANK_REPORTS)/place_timing.rpt

$(BANK_PLACED).def: | place-bank
	@true

# Clock tree, with setup and hold repair against the built tree
.PHONY: cts-bank
cts-bank: place-bank
	$(BANK_FLOW) $(abspath $(BANK_RESULTS))/4_cts.odb
	@cat $(BANK_REPORTS)/4_clock.rpt
	@grep -h "^clock:\|worst slack\|^tns" $(BANK_LOGS)/4_1_cts.log | tail -12

# Global and detailed routing and fill
.PHONY: route-bank
route-bank: cts-bank
	$(BANK_FLOW) $(abspath $(BANK_RESULTS))/5_route.odb
	@grep -h "Total  *[0-9]" $(BANK_LOGS)/5_1_grt.log | tail -1
	@grep -h "Number of violations" $(BANK_LOGS)/5_2_route.log | tail -1

# Final database, DEF, netlist, parasitics, timing at both corners and GDS
.PHONY: gds-bank
gds-bank: route-bank
	$(BANK_FLOW) $(abspath $(BANK_RESULTS))/6_final.gds $(abspath $(BANK_RESULTS))/6_final.v
	@head -3 $(BANK_REPORTS)/6_timing.rpt
	@cat $(BANK_REPORTS)/6_clock.rpt

# Once the final files exist they are taken as they stand, so that no later step streams the
# GDS again after sign-off has judged it.
ifeq ($(wildcard $(BANK_RESULTS)/6_final.gds),)
$(BANK_RESULTS)/6_final.def $(BANK_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.v: | gds-bank
	@true
endif

# Views for the top: LEF, Liberty and parasitics at each corner, each in a session of its own
# With several corners loaded, every timing view would take the slow clock to output.
.PHONY: views-bank
views-bank: $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/l1d_bank_$(corner).lib) $(BANK_VIEWS)/l1d_bank.v \
	$(BANK_VIEWS)/l1d_bank.lef

# The abstract closes every layer that the partition uses, M6 included. The top's
# horizontal wires need M6 over the partitions, where only the supply straps and a tenth
# of the tracks are the partition's, so M6 is opened to the partition's own shapes
# (runs/top_07_spine_congestion.rst).
$(BANK_VIEWS)/l1d_bank.lef: $(BANK_VIEWS)/l1d_bank_SS.lib $(BANK_RESULTS)/6_final.def scripts/open_abstract_layer.py
	$(PYTHON) scripts/open_abstract_layer.py --layer M6 $(BANK_VIEWS)/l1d_bank_closed.lef \
		$(BANK_RESULTS)/6_final.def $@

$(BANK_VIEWS)/l1d_bank_%.lib: $(BANK_RESULTS)/6_final.odb $(BANK_DIR)/views.tcl flow/common/libraries.tcl \
		constraints/l1d_bank.func.sdc
	@mkdir -p $(@D)
	LIBRARY_CORNER=$* L1D_SKIP_DRIVERS=1 VIEWS_DIR=$(abspath $(BANK_VIEWS)) $(BANK_SESSION) \
		$(PNR) -exit -no_init -threads 4 $(BANK_DIR)/views.tcl > $(BANK_VIEWS)/views_$*.log 2>&1 \
		|| (tail -20 $(BANK_VIEWS)/views_$*.log; exit 1)
	@grep "^views:" $(BANK_VIEWS)/views_$*.log

$(BANK_VIEWS)/l1d_bank.v: $(BANK_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# Scan shift through every chain of the final netlist
.PHONY: scan-sim-bank
scan-sim-bank: $(BANK_RESULTS)/6_final.v
	SCAN_NETLIST=$(abspath $<) SCAN_CHAINS=$(abspath $(BANK_REPORTS))/scan_chains.rpt \
		SCAN_WORK=$(abspath $(BANK_BUILD))/scan_sim PLATFORM_DIR=$(abspath $(KIT_DIR)) \
		bash scripts/scan_shift_sim.sh

# Targets that sign-off does not measure
.PHONY: check-targets-bank
check-targets-bank: $(BANK_RESULTS)/6_final.def
	CHECK_DEF=$(abspath $(BANK_RESULTS))/6_final.def CLOCK_REPORT=$(abspath $(BANK_REPORTS))/6_clock.rpt \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) \
		openroad -exit -no_init -threads 4 scripts/check_targets.tcl

# Picture of the routed partition
.PHONY: picture-bank-routed
picture-bank-routed: $(BANK_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $(BANK_BUILD))/l1d_bank_routed.png PICTURE_WIDTH=800 \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) openroad -exit -no_init flow/l1d_bank/picture.tcl

# Sign-off of the partition, rebuilt from synthesis
# The partition's two scripts run first and the command's run last, so that nothing writes a
# file of the partition after sign-off has judged it. The target fails if any of them failed.
# Every stage takes REBUILD_THREADS, whatever THREADS the caller gives, so that the rebuild
# repeats the recorded results. The machine takes one whole sign-off run at a time.
.PHONY: signoff-bank clean-bank
clean-bank:
	rm -rf $(BANK_BUILD)/synth/l1d_bank.v $(BANK_RESULTS) $(BANK_REPORTS) $(BANK_LOGS) \
		$(BANK_BUILD)/objects $(BANK_VIEWS)/l1d_bank_*.lib $(BANK_VIEWS)/l1d_bank_*.spef

signoff-bank: clean-bank
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) synth-bank
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) gds-bank views-bank
	status=0; \
	$(OWN_CHECK) scan-sim-bank $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) scan-sim-bank || status=1; \
	$(OWN_CHECK) check-targets-bank $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) check-targets-bank || status=1; \
	while pgrep -af "signoff[.]cli" | grep -v -e "--only" -e "--early" > /dev/null; do \
		echo "signoff-bank: another whole sign-off run is going, waiting"; sleep 60; done; \
	$(OWN_CHECK) signoff-l1d_bank $(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS) --out $(BANK_SIGNOFF) || status=1; \
	exit $$status

# The same for CI, with the checks that stop a landing
.PHONY: ci-place-bank
ci-place-bank: place-bank
	$(BANK_SESSION) $(PNR) -exit -no_init -threads 4 $(BANK_DIR)/ci_checks.tcl
	bash scripts/check_withdrawn.sh $(BANK_BUILD)/synth/l1d_bank.v $(BANK_PLACED).def \
		$(BANK_PLACED).odb $(BANK_DIR)/config.mk $(BANK_RESULTS)/1_synth.sdc

# Floorplan and scan targets on the placed DEF
.PHONY: ci-check-floorplan
ci-check-floorplan: place-bank
	CHECK_DEF=$(BANK_PLACED).def FLOW_SETTINGS=$(BANK_DIR)/config.mk PLATFORM_DIR=$(abspath $(KIT_DIR)) \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# Early abstract for the top: LEF of the placed partition and a timing view at SS
# It has a folder of its own, so that it never stands in for the routed partition's views.
.PHONY: abstract-bank-early
abstract-bank-early: place-bank
	@mkdir -p $(BANK_BUILD)/abstract_early
	L1D_SKIP_DRIVERS=1 ABSTRACT_DIR=$(abspath $(BANK_BUILD)/abstract_early) $(BANK_SESSION) \
		$(PNR) -exit -no_init -threads 4 $(BANK_DIR)/abstract.tcl

# Layout picture of the placed partition
.PHONY: picture-bank
picture-bank: $(BANK_PLACED).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BANK_PLACED).def PICTURE=$(BANK_BUILD)/l1d_bank_placed.png \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) openroad -exit -no_init flow/l1d_bank/picture.tcl
