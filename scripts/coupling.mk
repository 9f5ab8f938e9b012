# Coupling screen of the routed levels

COUPLING_OUT     ?= build/coupling
COUPLING_BANK    ?= build/l1d_bank/results/asap7/l1d_bank/base
COUPLING_TOP     ?= build/l1d/results/asap7/l1d/base
COUPLING_VIEWS   ?= build/l1d/abstract
COUPLING_FLAGS   ?=

# Each timing session runs on four threads whatever THREADS is, since other runs share the machine
COUPLING_THREADS := 4
COUPLING_SCREEN   = $(PYTHON) scripts/coupling_screen.py --platform $(KIT_DIR) \
                    --timer '$(PNR) -no_init -no_splash -exit -threads $(COUPLING_THREADS)' $(COUPLING_FLAGS)

.PHONY: coupling-screen-bank coupling-screen-top coupling-screen-test

coupling-screen-bank:
	@echo "== coupling-screen-bank: $(COUPLING_BANK), report in $(COUPLING_OUT)/l1d_bank.rpt"
	@mkdir -p $(COUPLING_OUT)
	$(COUPLING_SCREEN) --level l1d_bank --spef $(COUPLING_BANK)/6_final.spef --def $(COUPLING_BANK)/6_final.def \
		--netlist $(COUPLING_BANK)/6_final.v --sdc constraints/l1d_bank.func.sdc --report $(COUPLING_OUT)/l1d_bank.rpt

# The partitions are timed from their abstract views of each corner
coupling-screen-top:
	@echo "== coupling-screen-top: $(COUPLING_TOP), report in $(COUPLING_OUT)/l1d.rpt"
	@mkdir -p $(COUPLING_OUT)
	$(COUPLING_SCREEN) --level l1d --spef $(COUPLING_TOP)/6_final.spef --def $(COUPLING_TOP)/6_final.def \
		--netlist $(COUPLING_TOP)/6_final.v --sdc constraints/l1d.func.sdc --report $(COUPLING_OUT)/l1d.rpt \
		--macro-lib $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib --macro-lib '$(COUPLING_VIEWS)/l1d_bank_{corner}.lib'

coupling-screen-test:
	@echo "== coupling-screen-test: the screen on made-up parasitics, layout and slack"
	bash tests/coupling_screen_test.sh
