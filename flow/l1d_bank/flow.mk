# Bank partition flow targets

BANK_DIR := flow/l1d_bank
BANK_BUILD := build/l1d_bank
BANK_RESULTS := $(BANK_BUILD)/results/asap7/l1d_bank/base
BANK_REPORTS := $(BANK_BUILD)/reports/asap7/l1d_bank/base
BANK_PLACED := $(BANK_RESULTS)/3_3_place_gp

# The platform's list is replaced on the command line, where DFFHQx4 joins it, since the
# platform would overwrite a list in the design's settings.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BANK_PNR_PATH = $(or $(OPENROAD_EXE),$(shell command -v $(PNR)))
BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(BANK_DIR)/stages.mk \
	DESIGN_CONFIG=$(abspath $(BANK_DIR)/config.mk) OPENROAD_EXE=$(BANK_PNR_PATH) \
	DONT_USE_CELLS='$(BANK_DONT_USE)' \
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

# Floorplan, grid, scan and global placement
.PHONY: place-bank
place-bank: $(BANK_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_2_yosys.sdc
	@test -f $(KIT_DIR)/config.mk || bash scripts/kit_setup.sh $(KIT_DIR)
	$(BANK_FLOW) $(abspath $(BANK_PLACED)).odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BANK_REPORTS)/place_ir.rpt
	@cat $(BANK_REPORTS)/outline.rpt $(BANK_REPORTS)/place_cells.rpt
	@sed -n '1,6p' $(BANK_REPORTS)/place_timing.rpt

$(BANK_PLACED).def: | place-bank
	@true

# Static IR drop of the first complete grid
$(BANK_REPORTS)/place_ir.rpt: $(BANK_PLACED).odb $(BANK_DIR)/ir.tcl
	$(BANK_SESSION) $(PNR) -exit -no_init -threads 4 $(BANK_DIR)/ir.tcl > $(BANK_BUILD)/ir.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/ir.log; exit 1)
	@grep -i "drop\|worst" $@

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
.PHONY: abstract-bank-early
abstract-bank-early: place-bank
	@mkdir -p $(BANK_BUILD)/abstract
	L1D_SKIP_DRIVERS=1 ABSTRACT_DIR=$(abspath $(BANK_BUILD)/abstract) $(BANK_SESSION) \
		$(PNR) -exit -no_init -threads 4 $(BANK_DIR)/abstract.tcl

# Layout picture of the placed partition
.PHONY: picture-bank
picture-bank: $(BANK_PLACED).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BANK_PLACED).def PICTURE=$(BANK_BUILD)/l1d_bank_placed.png \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) openroad -exit -no_init flow/l1d_bank/picture.tcl
