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

# Patched RTL of a change after freeze (eco/eco.mk), synthesized as the frozen RTL is
ECO_SYNTH_DIR ?= build/eco
ECO_SYNTH = @mkdir -p $(@D); \
	test -f $(KIT_DIR)/config.mk || bash scripts/kit_setup.sh $(KIT_DIR); \
	echo "synth: $(1) from the patched RTL, log in $(@D)/synth.log"; \
	SYNTH_RTL=$(abspath $(ECO_SYNTH_DIR)/rtl) SYNTH_OUT=$(abspath $(@D)) SYNTH_THREADS=$(or $(THREADS),4) \
		$(SYNTH) tools/synth.tcl $(1) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1); \
	cat $(@D)/$(1).synth.rpt

$(ECO_SYNTH_DIR)/l1d_bank/synth/l1d_bank.v: tools/synth.tcl $(ECO_SYNTH_DIR)/rtl/.stamp \
		constraints/l1d_bank.func.sdc constraints/l1d_bank.drive.sdc
	$(call ECO_SYNTH,l1d_bank)

$(ECO_SYNTH_DIR)/l1d/synth/l1d.v: tools/synth.tcl $(ECO_SYNTH_DIR)/rtl/.stamp \
		constraints/l1d.func.sdc $(wildcard constraints/l1d.drive.sdc)
	$(call ECO_SYNTH,l1d)

# Patch module of a layout ECO, mapped against its budget (eco/eco.mk)
$(ECO_SYNTH_DIR)/%/patch_mapped.v: tools/eco_patch.tcl $(ECO_SYNTH_DIR)/%/patch.sdc
	ECO_PATCH_SDC=$(abspath $(@D))/patch.sdc SYNTH_THREADS=1 $(SYNTH) tools/eco_patch.tcl eco_$*_patch \
		$(abspath $(@D))/patch.v $(abspath $@) > $(@D)/patch_synth.log 2>&1 || (tail -20 $(@D)/patch_synth.log; exit 1)
	@grep "FLOW-040" $(@D)/patch_synth.log
