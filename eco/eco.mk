# Engineering changes after freeze (specification, section Engineering changes)
#
# rtl/ and tb/ stay as frozen. Each fix is a patch in eco/ that make applies to copies in
# the build folder; the patched copies are what the changes' synthesis, bench runs and
# sign-off configurations read.

ECO_DIR        ?= build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_RTL_PATCHES := eco/e1_tag_parity.patch eco/e2_miss_entry.patch
ECO_TB_PATCHES  := $(wildcard eco/bench_*.patch)

# Patched copies of rtl/ and tb/, made anew whenever a source or a patch changes
$(ECO_SRC)/.stamp: $(wildcard rtl/*.sv rtl/models/*.v tb/*) $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	    echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.stamp

# Patched RTL alone, for synthesis, so that a bench build never empties it
ECO_RTL := $(ECO_DIR)/rtl
$(ECO_RTL)/.stamp: $(wildcard rtl/*.sv rtl/models/*.v) $(ECO_RTL_PATCHES)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	set -e; for patch in $(ECO_RTL_PATCHES); do \
	    echo "eco: applying $$patch"; patch -s -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $$patch; done
	touch $@

# Bench runs on the patched RTL with the patched bench, in Verilator as sign-off runs them
ECO_BENCH_RTL = $(ECO_SRC)/rtl/l1d_pkg.sv $(filter-out $(ECO_SRC)/rtl/l1d_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))) \
                $(sort $(wildcard $(ECO_SRC)/rtl/models/*.v))
ECO_BENCH_TB  = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_TB))

.PHONY: eco-bench
eco-bench: eco-src
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench \
	    BENCH_RTL="$(ECO_BENCH_RTL)" BENCH_TB="$(ECO_BENCH_TB)"

# RTL of both levels as generic gates with named wires, frozen and patched
ECO_GATES := $(ECO_DIR)/gates
$(ECO_GATES)/%_frozen.json: scripts/eco_rtl_gates.sh $(wildcard rtl/*.sv)
	scripts/eco_rtl_gates.sh $* rtl $@

$(ECO_GATES)/%_patched.json: scripts/eco_rtl_gates.sh $(ECO_DIR)/rtl/.stamp
	scripts/eco_rtl_gates.sh $* $(ECO_DIR)/rtl $@

# Standard cells at SS, for the functions of the routed cells
ECO_LIBERTY = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib.gz)) \
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_*.lib))
ECO_MACROS = --macro fakeram_32x46:rd_out=output --macro fakeram_256x64:rd_out=output \
	--macro fakeregfile_64x64:rdata_out=output

# Nets that each fix re-drives, by the RTL wires they carry (specification, section
# Engineering changes)
ECO_CUTS_l1d_bank := u_control.hit[0] u_control.hit[1] u_control.hit[2] u_control.hit[3]
ECO_CUTS_l1d := u_miss_table.candidate[0] next:u_miss_table.miss_available=hold:u_miss_table.keep_offer \
	$(foreach bit,0 1 2 3 4 5,next:u_miss_table.miss_index[$(bit)]=hold:u_miss_table.keep_offer)
ECO_START_l1d_bank := $(BANK_RESULTS)/6_final
ECO_START_l1d := $(TOP_RESULTS)/6_final
ECO_SDC_l1d_bank := constraints/l1d_bank.func.sdc
ECO_SDC_l1d := constraints/l1d.func.sdc
ECO_PREFIX_l1d_bank := eco_e1
ECO_PREFIX_l1d := eco_e2

# Find where each fix meets the routed netlist and write its patch module
$(ECO_DIR)/%/cone.json: scripts/eco_cone.py $(ECO_GATES)/%_frozen.json $(ECO_GATES)/%_patched.json
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cone.py --netlist $(ECO_START_$*).v --liberty $(ECO_LIBERTY) $(ECO_MACROS) \
		$(if $(filter l1d,$*),--macro "l1d_bank:$$($(PYTHON) scripts/eco_cone.py --outputs-of $(ECO_GATES)/l1d_bank_frozen.json l1d_bank)") \
		--old $(ECO_GATES)/$*_frozen.json --new $(ECO_GATES)/$*_patched.json --top $* \
		--cut $(ECO_CUTS_$*) --patch-module $(@D)/patch.v --patch-name eco_$*_patch --report $@ \
		> $(@D)/cone.log 2>&1 || (tail -20 $(@D)/cone.log; exit 1)
	@tail -3 $(@D)/cone.log

# Budget each patch output from the routed start
$(ECO_DIR)/%/patch.sdc: $(ECO_DIR)/%/cone.json eco/patch_budget.tcl
	ECO_LIBRARIES=$(if $(filter l1d,$*),flow/l1d/eco_libraries.tcl,flow/common/libraries.tcl) \
	ECO_START=$(ECO_START_$*).odb ECO_SDC=$(ECO_SDC_$*) ECO_PORTS=$(@D)/patch.v.ports.tcl ECO_BUDGET=$@ \
	L1D_SKIP_DRIVERS=1 PLATFORM_DIR=$(abspath $(KIT_DIR)) \
		$(PNR) -exit -no_init -threads 4 eco/patch_budget.tcl > $(@D)/budget.log 2>&1 || (tail -20 $(@D)/budget.log; exit 1)
	@grep "eco budget:" $(@D)/budget.log

# Cells, nets and load moves of the synthesized patch
$(ECO_DIR)/%/table.tcl: $(ECO_DIR)/%/patch_mapped.v scripts/eco_table.py
	$(PYTHON) scripts/eco_table.py --report $(ECO_DIR)/$*/cone.json --netlist $< --prefix $(ECO_PREFIX_$*) --tcl $@

# Layout ECO on the routed start, below the layers that the level keeps
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_LAYERS_l1d_bank := ECO_SIGNAL_LAYERS=M2-M5 ECO_CLOCK_LAYERS=M4-M5

$(ECO_DIR)/l1d_bank/eco.odb: $(ECO_DIR)/l1d_bank/table.tcl eco/layout_eco.tcl
	L1D_SKIP_DRIVERS=1 PLATFORM_DIR=$(abspath $(KIT_DIR)) ECO_LIBRARIES=flow/common/libraries.tcl \
	ECO_START=$(ECO_START_l1d_bank).odb ECO_SDC=$(ECO_SDC_l1d_bank) ECO_TABLES=$< \
	ECO_REPORT=$(@D)/eco.rpt ECO_DRC=$(@D)/drc.rpt ECO_OUT=$@ $(ECO_LAYERS_l1d_bank) \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_DONT_USE="$(BANK_DONT_USE)" \
		$(PNR) -exit -no_init -threads $(REBUILD_THREADS) eco/layout_eco.tcl > $(@D)/eco.log 2>&1 \
		|| (tail -20 $(@D)/eco.log; exit 1)
	@grep -v "^place:\|^slack:" $(@D)/eco.rpt

.PHONY: eco-bank
eco-bank: $(ECO_DIR)/l1d_bank/eco.odb

-include eco/bench.mk

# Keep the steps between the RTL and the layout ECO for reading
.SECONDARY: $(foreach level,l1d_bank l1d,$(ECO_GATES)/$(level)_frozen.json $(ECO_GATES)/$(level)_patched.json \
	$(ECO_DIR)/$(level)/cone.json $(ECO_DIR)/$(level)/patch.sdc $(ECO_DIR)/$(level)/patch_mapped.v \
	$(ECO_DIR)/$(level)/table.tcl)

# Timing of the partition's ECO layout and of its start, read the same way
.PHONY: eco-timing-bank
eco-timing-bank: $(ECO_DIR)/l1d_bank/eco.odb
	@for db in $(ECO_START_l1d_bank).odb $<; do \
	    ECO_DB=$$db ECO_PREFIX=$(ECO_PREFIX_l1d_bank) ECO_LIBRARIES=flow/common/libraries.tcl ECO_SDC=$(ECO_SDC_l1d_bank) \
	    L1D_SKIP_DRIVERS=1 PLATFORM_DIR=$(abspath $(KIT_DIR)) $(PNR) -exit -no_init -threads 4 eco/eco_timing.tcl \
	        > $(ECO_DIR)/l1d_bank/timing_$$(basename $$db .odb).rpt 2>&1 || exit 1; \
	    grep "eco timing:" $(ECO_DIR)/l1d_bank/timing_$$(basename $$db .odb).rpt; done
