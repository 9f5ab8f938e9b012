# Equivalence check of the placed bank partition

EQUIV ?= eqcheck
SYNTH ?= gatesyn
PNR ?= laypnr
KIT_DIR ?= build/kit/asap7
EQUIV_BANK_RTL = rtl/l1d_pkg.sv $(sort $(wildcard rtl/l1d_bank*.sv)) \
	rtl/l1d_data_ram.sv rtl/l1d_tag_ram.sv rtl/l1d_clock_gate.sv
EQUIV_BANK_DIR = $(realpath build)/l1d_bank/equiv
EQUIV_BANK_DB = $(realpath build)/l1d_bank/results/asap7/l1d_bank/base/3_3_place_gp.odb
EQUIV_LIB_DIR = $(realpath $(KIT_DIR))/lib/NLDM
EQUIV_LIBERTY = $(foreach flavor,RVT LVT SLVT, \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz) \
	$(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_32x46.lib

# The checker refuses paths through links, so every library is named by its real path.
EQUIV_REAL_LIBERTY = $(foreach lib,$(EQUIV_LIBERTY),$(realpath $(lib)))

# Prove the placed netlist, scan held off, equal to the RTL
.PHONY: ci-equiv-bank
ci-equiv-bank: place-bank
	@test -n "$(realpath build)" || (echo "equiv: no build folder"; exit 1)
	rm -rf $(EQUIV_BANK_DIR)
	mkdir -p $(EQUIV_BANK_DIR)/in
	EQUIV_DB=$(EQUIV_BANK_DB) EQUIV_NETLIST=$(EQUIV_BANK_DIR)/in/net.v \
		$(PNR) -exit -no_init -threads 4 tools/equiv/netlist.tcl > $(EQUIV_BANK_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(EQUIV_BANK_DIR)/netlist.log; exit 1)
	$(SYNTH) ref --top l1d_bank --remove-port scan_out --findings $(EQUIV_BANK_DIR)/in/ref.findings \
		$(foreach lib,$(EQUIV_REAL_LIBERTY),--lib $(lib)) -o $(EQUIV_BANK_DIR)/in/ref.v \
		$(EQUIV_BANK_RTL) > $(EQUIV_BANK_DIR)/ref.log 2>&1 \
		|| (tail -20 $(EQUIV_BANK_DIR)/ref.log; exit 1)
	cp -r build/l1d_bank/synth/stages $(EQUIV_BANK_DIR)/in/st
	libs=$$(for lib in $(EQUIV_REAL_LIBERTY); do printf "'%s', " $$lib; done); \
		sed -e "s|@LIBERTY@|$${libs%, }|" tools/equiv/l1d_bank.yaml.in > $(EQUIV_BANK_DIR)/job.yaml
	cd $(EQUIV_BANK_DIR) && $(EQUIV) --config job.yaml
