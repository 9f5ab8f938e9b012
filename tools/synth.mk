# Synthesis targets

# Tool commands, unless tools.mk has named them
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
KIT_DIR ?= build/kit/asap7

SYNTH_BANK_RTL = rtl/l1d_pkg.sv $(wildcard rtl/l1d_bank*.sv) \
	rtl/l1d_data_ram.sv rtl/l1d_tag_ram.sv rtl/l1d_clock_gate.sv
SYNTH_TOP_RTL = $(wildcard rtl/*.sv)

# Bank partition
.PHONY: synth-bank
synth-bank: build/l1d_bank/synth/l1d_bank.v

build/l1d_bank/synth/l1d_bank.v: tools/synth.tcl $(SYNTH_BANK_RTL) \
		constraints/l1d_bank.func.sdc constraints/l1d_bank.drive.sdc
	@mkdir -p $(@D)
	@test -f $(KIT_DIR)/config.mk || bash scripts/kit_setup.sh $(KIT_DIR)
	@echo "synth: l1d_bank, log in $(@D)/synth.log"
	SYNTH_THREADS=$(or $(THREADS),4) $(SYNTH) tools/synth.tcl l1d_bank > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/l1d_bank.synth.rpt

# Top, with the bank as a black box
.PHONY: synth-top
synth-top: build/l1d/synth/l1d.v

build/l1d/synth/l1d.v: tools/synth.tcl $(SYNTH_TOP_RTL) \
		constraints/l1d.func.sdc $(wildcard constraints/l1d.drive.sdc)
	@mkdir -p $(@D)
	@test -f $(KIT_DIR)/config.mk || bash scripts/kit_setup.sh $(KIT_DIR)
	@echo "synth: l1d, log in $(@D)/synth.log"
	SYNTH_THREADS=$(or $(THREADS),4) $(SYNTH) tools/synth.tcl l1d > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@cat $(@D)/l1d.synth.rpt
