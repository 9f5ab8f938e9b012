# Engineering changes after freeze (specification, section Engineering changes)
#
# rtl/ and tb/ stay as frozen. Each fix is a patch in eco/ that make applies to copies in
# the build folder; the patched copies are what the changes' synthesis, bench runs and
# sign-off configurations read.

ECO_DIR        ?= build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_RTL_PATCHES := eco/e1_tag_parity.patch eco/e2_miss_entry.patch eco/e3_context_turn.patch \
	eco/e4_fill_clock_gates.patch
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
$(ECO_DIR)/%/cone.json: scripts/eco_cone.py $(ECO_GATES)/%_frozen.json $(ECO_GATES)/%_patched.json eco/eco.mk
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

# Layout ECO on the routed start, on the level's own routing layers
# The router rips up every wire outside the layers that it is given, so these are the
# partition flow's own, M2 to M6 and the clock from M4. The partition's patch of E1 is too
# large for a route of the touched nets alone (4,556 violations left), so every signal net
# is routed again on its global route. The repair keeps 150 ps in hand on the placed wires,
# splits touched nets past a fanout of 20 (a set's write enable drove 29 new cells), and
# repairs once more on the routed wires, where the start cells that drive a touched net may
# be sized in place (runs/eco_27_partition_layout_eco.rst).
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_LAYERS_l1d_bank := ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M4-M6 ECO_REROUTE_ALL=1 ECO_MAX_FANOUT=20 \
	ECO_SETUP_MARGIN=150 ECO_ROUTED_ROUNDS=1 ECO_ROUTED_MARGIN=40 ECO_ROUTED_SIZE_START=1

# The partition's patch: the changed registers' fan-in cones of the patched RTL's synthesized
# netlist, laid over the routed netlist (specification, section Engineering changes). The
# tool proves the patched netlist equal to the synthesized one at every register, clock
# gate, macro input and output port by ABC's cec before it writes the table.
ECO_RECTIFY := $(ECO_DIR)/l1d_bank/rectify
$(ECO_RECTIFY)/table.tcl: scripts/eco_rectify.py scripts/eco_cone.py $(ECO_START_l1d_bank).v \
		$(ECO_DIR)/l1d_bank/synth/l1d_bank.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_rectify.py --old $(ECO_START_l1d_bank).v --new $(ECO_DIR)/l1d_bank/synth/l1d_bank.v \
		--liberty $(ECO_LIBERTY) $(ECO_MACROS) --top l1d_bank --prefix eco_e1 --ignore-sink 'port scan_.*' \
		--tcl $@ --report $(@D)/report.json --netlist $(@D)/patched.v --work $(@D)/cec \
		> $(@D)/rectify.log 2>&1 || (tail -20 $(@D)/rectify.log; exit 1)
	@grep "patch:\|round" $(@D)/rectify.log

.PHONY: eco-bank-patch
eco-bank-patch: $(ECO_RECTIFY)/table.tcl

$(ECO_DIR)/l1d_bank/eco.odb: $(ECO_RECTIFY)/table.tcl eco/layout_eco.tcl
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

# The partition's layout ECO by its patched netlist (run 28)
# The patch tool's patched netlist (above) is taken into release 1.2's routed partition by the
# place-and-route tool's own ECO steps (tools/eco_layout_steps.tcl), run by
# eco/layout_eco_netlist.tcl with every start cell held in place. The tool pairs the patched
# netlist's cells with the routed ones and keeps far more of them than the cone walk's table
# (446 cells added and 179 removed in a scratch run, against 1,871 and 1,639). The routes keep
# the partition's M6 wires inside release 1.2's abstract obstructions there (ECO_KEEPOUT), so
# that the top's wires over the partitions stay legal; late paths then get threshold swaps in
# their footprints, start cells included, each counted as resized.
ECO_KEEPOUT_l1d_bank := $(ECO_DIR)/l1d_bank/keepout_m6.tcl
$(ECO_KEEPOUT_l1d_bank): $(BANK_VIEWS)/l1d_bank.lef scripts/abstract_keepout.py scripts/abstract_contract.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/abstract_keepout.py --open-layer M6 --strip 0.032 $< $@

ECO_NETLIST_STEPS := eco/layout_eco_netlist.tcl $(PNR_ECO_STEPS)
ECO_NETLIST_l1d_bank := ECO_SIGNAL_LAYERS=M2-M6 ECO_CLOCK_LAYERS=M4-M6 ECO_SETUP_MARGIN=30 ECO_ROUTED_REPAIR=1 \
	ECO_ROUTED_MARGIN=25 ECO_HOLD_MARGIN=5 ECO_VT_MARGIN=60 ECO_SEED=7 ECO_CLOCK_NDR_OFF=1
ECO_NETLIST_DIR_l1d_bank := $(ECO_DIR)/l1d_bank/netlist_eco

$(ECO_NETLIST_DIR_l1d_bank)/eco.odb: $(ECO_RECTIFY)/table.tcl $(ECO_KEEPOUT_l1d_bank) $(ECO_NETLIST_STEPS)
	@mkdir -p $(@D)
	PLATFORM_DIR=$(abspath $(KIT_DIR)) ECO_LIBRARIES=flow/common/libraries.tcl ECO_TOOL_STEPS=$(PNR_ECO_STEPS) \
	ECO_START=$(ECO_START_l1d_bank).odb ECO_SDC=$(ECO_SDC_l1d_bank) ECO_NETLIST=$(ECO_RECTIFY)/patched.v \
	ECO_KEEPOUT=$(ECO_KEEPOUT_l1d_bank) ECO_REPORT=$(@D)/eco.rpt ECO_JSON=$(@D)/eco.json ECO_DRC=$(@D)/drc.rpt \
	ECO_OUT=$@ $(ECO_NETLIST_l1d_bank) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_DONT_USE="$(BANK_DONT_USE)" \
		$(PNR) -exit -no_init -threads $(REBUILD_THREADS) eco/layout_eco_netlist.tcl > $(@D)/eco.log 2>&1 \
		|| (tail -20 $(@D)/eco.log; exit 1)
	@grep -v "^resized:" $(@D)/eco.rpt

.PHONY: eco-bank-netlist
eco-bank-netlist: $(ECO_NETLIST_DIR_l1d_bank)/eco.odb

# Final files of the partition's layout ECO, as a variant of the partition's flow
# The flow's final step reads the ECO database as its filled layout and writes the final
# database, DEF, netlist and parasitics. Release 1.3 does not take this layout (below).
ECO_LAYOUT_VARIANT ?= eco
ECO_LAYOUT_DB      ?= $(ECO_NETLIST_DIR_l1d_bank)/eco.odb
ECO_LAYOUT_RESULTS := $(BANK_BUILD)/results/asap7/l1d_bank/$(ECO_LAYOUT_VARIANT)
ECO_LAYOUT_REPORTS := $(BANK_BUILD)/reports/asap7/l1d_bank/$(ECO_LAYOUT_VARIANT)

$(ECO_LAYOUT_RESULTS)/6_final.odb: $(ECO_LAYOUT_DB)
	@echo "== eco-bank-final: final files of the ECO layout in $(@D)"
	rm -rf $(@D) $(ECO_LAYOUT_REPORTS)
	mkdir -p $(@D)
	cp $< $(@D)/6_1_fill.odb
	cp $(BANK_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	cp $(BANK_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	$(BANK_FLOW) FLOW_VARIANT=$(ECO_LAYOUT_VARIANT) do-6_final.sdc do-6_report do-gds
	@head -3 $(ECO_LAYOUT_REPORTS)/6_timing.rpt

.PHONY: eco-bank-final
eco-bank-final: $(ECO_LAYOUT_RESULTS)/6_final.odb

# The cells that the patch removes, as the [frozen] exceptions of the layout ECO's sign-off
# configuration: written by eco-bank-except, compared by eco-bank-except-check
ECO_LAYOUT_CONFIG := signoff/l1d_bank_layout_eco.toml
.PHONY: eco-bank-except eco-bank-except-check eco-signoff-bank-layout
eco-bank-except: $(ECO_LAYOUT_DB)
	$(PYTHON) scripts/eco_frozen_except.py --report $(<D)/eco.json --config $(ECO_LAYOUT_CONFIG)

eco-bank-except-check: $(ECO_LAYOUT_DB)
	$(PYTHON) scripts/eco_frozen_except.py --report $(<D)/eco.json --config $(ECO_LAYOUT_CONFIG) --check

# Scan shift through every chain of the layout ECO's netlist: the ECO keeps release 1.2's chains
.PHONY: eco-scan-sim-bank-layout
eco-scan-sim-bank-layout: $(ECO_LAYOUT_RESULTS)/6_final.odb
	SCAN_NETLIST=$(abspath $(ECO_LAYOUT_RESULTS))/6_final.v SCAN_CHAINS=$(abspath $(BANK_REPORTS))/scan_chains.rpt \
		SCAN_WORK=$(abspath $(ECO_DIR))/l1d_bank/scan_sim_layout PLATFORM_DIR=$(abspath $(KIT_DIR)) \
		bash scripts/scan_shift_sim.sh

# The partition's own targets (utilization, SLVT share, clock) on the layout ECO
.PHONY: eco-check-targets-bank-layout
eco-check-targets-bank-layout: $(ECO_LAYOUT_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-targets-bank \
		BANK_RESULTS=$(ECO_LAYOUT_RESULTS) BANK_REPORTS=$(ECO_LAYOUT_REPORTS)

# Whole sign-off run of the partition's layout ECO of E1, after its exceptions are checked
eco-signoff-bank-layout: eco-bank-final eco-bank-except-check
	while pgrep -af "signoff[.]cli" | grep -v -e "--only" -e "--early" > /dev/null; do \
		echo "eco-signoff-bank-layout: another whole sign-off run is going, waiting"; sleep 60; done
	$(SIGNOFF) run $(ECO_LAYOUT_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/l1d_bank_layout_eco

# Release 1.3's partition: a new run of its flow on the patched RTL, as a variant
# The first layout ECO of E1, cut at the hit nets, failed sign-off's equivalence check, since
# synthesis had folded the way's activity into the sector tests (runs/eco_26_release_1_3.rst).
# The layout ECO by the changed registers' cones (eco-bank-final above) passes it, and no top
# has been laid out on it yet (runs/eco_27_partition_layout_eco.rst).
ECO_BANK_VARIANT := r13
ECO_BANK_RESULTS := $(BANK_BUILD)/results/asap7/l1d_bank/$(ECO_BANK_VARIANT)
ECO_BANK_REPORTS := $(BANK_BUILD)/reports/asap7/l1d_bank/$(ECO_BANK_VARIANT)
ECO_BANK_VIEWS   := $(ECO_DIR)/l1d_bank/abstract
ECO_BANK_FLOW     = $(BANK_FLOW) FLOW_VARIANT=$(ECO_BANK_VARIANT) \
	-o $(abspath $(ECO_BANK_RESULTS))/1_2_yosys.v -o $(abspath $(ECO_BANK_RESULTS))/1_2_yosys.sdc

$(ECO_BANK_RESULTS)/1_2_yosys.v: $(ECO_DIR)/l1d_bank/synth/l1d_bank.v
	@mkdir -p $(@D)
	cp $< $@
	rm -f $(ECO_BANK_RESULTS)/1_synth.odb

$(ECO_BANK_RESULTS)/1_2_yosys.sdc: constraints/l1d_bank.func.sdc constraints/l1d_bank.drive.sdc
	@mkdir -p $(@D)
	echo "source $(abspath constraints/l1d_bank.func.sdc)" > $@
	rm -f $(ECO_BANK_RESULTS)/1_synth.odb

.PHONY: eco-bank-run
eco-bank-run: $(ECO_BANK_RESULTS)/1_2_yosys.v $(ECO_BANK_RESULTS)/1_2_yosys.sdc bank-kit
	@echo "== eco-bank-run: partition of release 1.3 in $(ECO_BANK_RESULTS)"
	$(ECO_BANK_FLOW) SYNTH_NETLIST_FILES=$(abspath $(ECO_DIR)/l1d_bank/synth/l1d_bank.v) \
		$(abspath $(ECO_BANK_RESULTS))/6_final.gds $(abspath $(ECO_BANK_RESULTS))/6_final.v
	@head -3 $(ECO_BANK_REPORTS)/6_timing.rpt
	@cat $(ECO_BANK_REPORTS)/6_clock.rpt

ifeq ($(wildcard $(ECO_BANK_RESULTS)/6_final.gds),)
$(ECO_BANK_RESULTS)/6_final.odb $(ECO_BANK_RESULTS)/6_final.def $(ECO_BANK_RESULTS)/6_final.v \
$(ECO_BANK_RESULTS)/6_final.gds: | eco-bank-run
	@true
endif

# Views of release 1.3's partition for the top, each corner in a session of its own
$(ECO_BANK_VIEWS)/l1d_bank_%.lib: $(ECO_BANK_RESULTS)/6_final.odb $(BANK_DIR)/views.tcl flow/common/libraries.tcl \
		constraints/l1d_bank.func.sdc
	@mkdir -p $(@D)
	LIBRARY_CORNER=$* L1D_SKIP_DRIVERS=1 VIEWS_DIR=$(abspath $(ECO_BANK_VIEWS)) \
		RESULTS_DIR=$(abspath $(ECO_BANK_RESULTS)) REPORTS_DIR=$(abspath $(ECO_BANK_REPORTS)) \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) SDC_FILE=$(abspath constraints/l1d_bank.func.sdc) \
		$(PNR) -exit -no_init -threads 4 $(BANK_DIR)/views.tcl > $(ECO_BANK_VIEWS)/views_$*.log 2>&1 \
		|| (tail -20 $(ECO_BANK_VIEWS)/views_$*.log; exit 1)
	@grep "^views:" $(ECO_BANK_VIEWS)/views_$*.log

$(ECO_BANK_VIEWS)/l1d_bank.lef: $(ECO_BANK_VIEWS)/l1d_bank_SS.lib $(ECO_BANK_RESULTS)/6_final.def scripts/open_abstract_layer.py
	$(PYTHON) scripts/open_abstract_layer.py --layer M6 $(ECO_BANK_VIEWS)/l1d_bank_closed.lef \
		$(ECO_BANK_RESULTS)/6_final.def $@

$(ECO_BANK_VIEWS)/l1d_bank.v: $(ECO_BANK_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-views-bank
eco-views-bank: $(foreach corner,$(BANK_CORNERS),$(ECO_BANK_VIEWS)/l1d_bank_$(corner).lib) \
	$(ECO_BANK_VIEWS)/l1d_bank.v $(ECO_BANK_VIEWS)/l1d_bank.lef
	@cmp -s $(ECO_BANK_VIEWS)/l1d_bank.lef $(BANK_VIEWS)/l1d_bank.lef \
		&& echo "eco-views-bank: the partition's LEF equals release 1.2's" \
		|| echo "eco-views-bank: the partition's LEF differs from release 1.2's"

# New run of the top on the patched RTL and the ECO partition's views
# The top's changes add clock gates, which the clock tree must balance, so the top is laid
# out anew by its own flow in a build folder of its own (specification, section
# Engineering changes). The run repeats every stage of release 1.2's flow.
ECO_TOP_BUILD   := $(ECO_DIR)/l1d
ECO_TOP_RESULTS := $(ECO_TOP_BUILD)/results/asap7/l1d/base
ECO_TOP_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) \
	TOP_BUILD=$(ECO_TOP_BUILD) BANK_ABSTRACT=$(ECO_BANK_VIEWS) BANK_GDS=$(ECO_BANK_RESULTS)/6_final.gds \
	TOP_BANK_CHAINS=$(ECO_BANK_REPORTS)/scan_chains.rpt

.PHONY: eco-top eco-top-views clean-eco-top
clean-eco-top:
	$(ECO_TOP_MAKE) clean-top

# Take the ECO partition's current views into the top's run
eco-top-views: eco-views-bank
	$(ECO_TOP_MAKE) top-bank-views

eco-top: $(ECO_TOP_BUILD)/synth/l1d.v
	@test -f $(ECO_TOP_BUILD)/abstract/l1d_bank.lef || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-top-views
	$(ECO_TOP_MAKE) $(ECO_TOP_RESULTS)/3_grt.def $(ECO_TOP_BUILD)/reports/asap7/l1d/base/timing_place_ss.rpt
	$(ECO_TOP_MAKE) gds-top top-images-routed

# Fill buffer clock gates: every register file clock pin behind a gate in release 1.3's
# netlists, and the check seen to fail on release 1.2's synthesized top
.PHONY: eco-check-fill-gates eco-check-fill-gates-routed eco-check-fill-gates-test
eco-check-fill-gates: $(ECO_TOP_BUILD)/synth/l1d.v scripts/check_fill_gates.py
	@echo "== eco-check-fill-gates: $<"
	$(PYTHON) scripts/check_fill_gates.py $<

eco-check-fill-gates-routed: $(ECO_TOP_RESULTS)/6_final.v scripts/check_fill_gates.py
	@echo "== eco-check-fill-gates-routed: $<"
	$(PYTHON) scripts/check_fill_gates.py $<

eco-check-fill-gates-test: $(TOP_SYNTH_NETLIST) scripts/check_fill_gates.py
	@echo "== eco-check-fill-gates-test: release 1.2's $< must fail"
	@$(PYTHON) scripts/check_fill_gates.py $< > $(ECO_DIR)/fill_gates_release.log 2>&1; code=$$?; \
	    tail -2 $(ECO_DIR)/fill_gates_release.log; \
	    if (( code == 1 )) && grep -q "FAIL 8 fill buffer clock pins reach the root" $(ECO_DIR)/fill_gates_release.log; then \
	        echo "eco-check-fill-gates-test: release 1.2 fails as expected"; \
	    else echo "eco-check-fill-gates-test: FAIL release 1.2's netlist did not fail the check (exit $$code)"; exit 1; fi

# Release 1.3 partition's own checks: scan shift through every chain and the targets
ECO_BANK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) \
	BANK_RESULTS=$(ECO_BANK_RESULTS) BANK_REPORTS=$(ECO_BANK_REPORTS)

# Release 1.3's hand-off and latency runs: the release 1.2 targets, given release 1.3's files
ECO_HANDOFF ?= build/handoff_1_3
ECO_HANDOFF_FILES = HANDOFF=$(ECO_HANDOFF) HANDOFF_TRIAL_LOGS=$(ECO_HANDOFF)_trial BANK_VIEWS=$(ECO_BANK_VIEWS) \
	BANK_RESULTS=$(ECO_BANK_RESULTS) TOP_BUILD=$(ECO_TOP_BUILD) BANK_ABSTRACT=$(ECO_BANK_VIEWS) \
	BANK_GDS=$(ECO_BANK_RESULTS)/6_final.gds TOP_BANK_CHAINS=$(ECO_BANK_REPORTS)/scan_chains.rpt
ECO_LATENCY_FILES = LATENCY_DIR=$(ECO_DIR)/latency LATENCY_BANK_SYNTH=$(ECO_DIR)/l1d_bank/synth/l1d_bank.v \
	LATENCY_BANK_ROUTED=$(ECO_BANK_VIEWS)/l1d_bank.v LATENCY_TOP_SYNTH=$(ECO_TOP_BUILD)/synth/l1d.v \
	LATENCY_TOP_ROUTED=$(ECO_TOP_BUILD)/results/asap7/l1d/base/6_final.v LATENCY_TOP_BANK=$(ECO_TOP_BUILD)/abstract/l1d_bank.v \
	LATENCY_CASES="bank-synth bank-routed top-synth top-routed"

.PHONY: eco-handoff eco-handoff-trial eco-latency-netlists
# The top's GDS is taken as it stands, never remade here: make eco-signoff builds it.
eco-handoff:
	@test -s $(ECO_TOP_RESULTS)/6_final.gds || { echo "eco-handoff: $(ECO_TOP_RESULTS)/6_final.gds is missing: run make eco-signoff first"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff $(ECO_HANDOFF_FILES) -o $(ECO_TOP_RESULTS)/6_final.gds

eco-handoff-trial:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-trial $(ECO_HANDOFF_FILES)

eco-latency-netlists:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) latency-netlists $(ECO_LATENCY_FILES)

.PHONY: eco-scan-sim-bank eco-check-targets-bank eco-scan-sim-top eco-check-targets-top eco-flat-timing-top
eco-scan-sim-bank:
	$(ECO_BANK_MAKE) scan-sim-bank

eco-check-targets-bank:
	$(ECO_BANK_MAKE) check-targets-bank

# Release 1.3 top's own checks
eco-scan-sim-top:
	$(ECO_TOP_MAKE) scan-sim-top

eco-check-targets-top:
	$(ECO_TOP_MAKE) check-targets-top

eco-flat-timing-top:
	$(ECO_TOP_MAKE) flat-timing-top

# Four-state reset check of the patched RTL
.PHONY: eco-four-state
eco-four-state: $(ECO_RTL)/.stamp
	FOUR_STATE_RTL=$(ECO_RTL) $(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(ECO_DIR)/four_state

# Hold ECO on release 1.3's routed top, then its final files again
# Flat timing of both levels read the one end below at -0.1 ps (func) and -0.7 ps (shift) of
# hold at FF, which the top's own repair had left met (runs/eco_26_release_1_3.rst).
ECO_TOP_HOLD_PINS := u_store_buffer.g_slot[2].mask_value[23]$$_DFF_P_/D
ECO_TOP_HOLD_CELL := HB1xp67_ASAP7_75t_R

# The routed start keeps an M5 spacing and end-of-line violation against VDD where net33713
# reaches u_bank2/scan_in[4]. The VDD strap at x = 574.592 um overlaps that pin by 4 nm and ends
# 96 nm below it, so the strap's end is cut back to y = 56.5 um, as release 1.2's grid cut it
# to 54.833 um, and the net is routed again.
ECO_TOP_REROUTE := net33713
ECO_TOP_TRIM    := VDD M5 574.592 56.5

.PHONY: eco-top-hold
eco-top-hold:
	@if [ -f $(ECO_TOP_RESULTS)/5_5_before_hold_eco.odb ]; then \
	    echo "eco-top-hold: $(ECO_TOP_RESULTS)/5_route.odb already holds the hold ECO"; exit 0; fi; \
	cp $(ECO_TOP_RESULTS)/5_route.odb $(ECO_TOP_RESULTS)/5_5_before_hold_eco.odb && \
	HOLD_ECO_PINS='$(ECO_TOP_HOLD_PINS)' HOLD_ECO_CELL=$(ECO_TOP_HOLD_CELL) HOLD_ECO_REROUTE='$(ECO_TOP_REROUTE)' HOLD_ECO_TRIM='$(ECO_TOP_TRIM)' \
	    $(ECO_TOP_MAKE) top-script TOP_SCRIPT=eco/hold_eco.tcl TOP_SCRIPT_LOG=5_6_hold_eco && \
	grep -q "^hold eco: wrote" $(ECO_TOP_BUILD)/logs/asap7/l1d/base/5_6_hold_eco.log || \
	    { echo "eco-top-hold: the hold ECO did not finish"; mv $(ECO_TOP_RESULTS)/5_5_before_hold_eco.odb $(ECO_TOP_RESULTS)/5_route.odb; exit 1; }; \
	grep "^hold eco:" $(ECO_TOP_BUILD)/logs/asap7/l1d/base/5_6_hold_eco.log; \
	$(ECO_TOP_MAKE) clean-top-final && $(ECO_TOP_MAKE) gds-top top-images-routed

# Release 1.3 from the patched RTL through both levels' sign-off runs
# Each level's own checks run first and its whole sign-off run last, as for release 1.2. The
# partition's layout ECO of E1 is not part of it (eco-bank, at the top of this file).
ECO_OWN_CHECK_NAMES := eco-scan-sim-bank eco-check-targets-bank signoff-l1d_bank_eco \
                       eco-check-fill-gates-routed eco-check-targets-top eco-flat-timing-top eco-scan-sim-top \
                       signoff-l1d_eco $(ECO_LAYOUT_OWN_CHECK_NAMES)

.PHONY: eco-signoff eco-signoff-bank eco-signoff-top clean-eco-bank
clean-eco-bank:
	rm -rf $(ECO_DIR)/l1d_bank/synth $(ECO_BANK_RESULTS) $(ECO_BANK_REPORTS) $(BANK_BUILD)/logs/asap7/l1d_bank/$(ECO_BANK_VARIANT) \
		$(BANK_BUILD)/objects/asap7/l1d_bank/$(ECO_BANK_VARIANT) $(ECO_BANK_VIEWS)

eco-signoff-bank: clean-eco-bank
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) $(ECO_DIR)/l1d_bank/synth/l1d_bank.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) eco-bank-run
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) eco-views-bank eco-src
	status=0; \
	$(OWN_CHECK) eco-scan-sim-bank $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-scan-sim-bank || status=1; \
	$(OWN_CHECK) eco-check-targets-bank $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check-targets-bank || status=1; \
	while pgrep -af "signoff[.]cli" | grep -v -e "--only" -e "--early" > /dev/null; do \
		echo "eco-signoff-bank: another whole sign-off run is going, waiting"; sleep 60; done; \
	$(OWN_CHECK) signoff-l1d_bank_eco $(SIGNOFF) run signoff/l1d_bank_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/l1d_bank_eco || status=1; \
	exit $$status

eco-signoff-top: clean-eco-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) eco-top-views eco-src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) eco-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) eco-top-hold
	status=0; \
	$(OWN_CHECK) eco-check-fill-gates-routed $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check-fill-gates-routed || status=1; \
	$(OWN_CHECK) eco-check-targets-top $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-check-targets-top || status=1; \
	$(OWN_CHECK) eco-flat-timing-top $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-flat-timing-top || status=1; \
	$(OWN_CHECK) eco-scan-sim-top $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-scan-sim-top || status=1; \
	while pgrep -af "signoff[.]cli" | grep -v -e "--only" -e "--early" > /dev/null; do \
		echo "eco-signoff-top: another whole sign-off run is going, waiting"; sleep 60; done; \
	$(OWN_CHECK) signoff-l1d_eco $(SIGNOFF) run signoff/l1d_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/l1d_eco || status=1; \
	exit $$status

eco-signoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-signoff-bank || echo "eco-signoff: eco-signoff-bank failed, see the summary"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-signoff-top || echo "eco-signoff: eco-signoff-top failed, see the summary"

# ---------------------------------------------------------------------------------------------
# The top's layout ECO of E2 on release 1.2's routed top (run 28)
# The top's fixes E3 and E4 are not in it (E4's clock gates need a new clock tree), so its
# reference is the RTL patched with E1 and E2 alone, in a copy of its own (build/eco_e12).
# The patch tool walks the changed registers' cones as for the partition; the partition is a
# block there, read through its output pins.
ECO12_DIR      := build/eco_e12
ECO12_PATCHES  := eco/e1_tag_parity.patch eco/e2_miss_entry.patch
ECO12_BENCH    := eco/bench_e1_e2.patch
ECO12_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_DIR=$(ECO12_DIR) \
	ECO_SYNTH_DIR=$(ECO12_DIR) ECO_RTL_PATCHES="$(ECO12_PATCHES)" ECO_TB_PATCHES="$(ECO12_BENCH)"

.PHONY: eco12-src eco12-synth-top
eco12-src:
	$(ECO12_MAKE) eco-src

eco12-synth-top:
	$(ECO12_MAKE) $(ECO12_DIR)/l1d/synth/l1d.v

ECO12_RECTIFY := $(ECO12_DIR)/l1d/rectify
# The routed top is read as it stands and is no prerequisite, so that this rule never reaches
# the top's flow: make rebuilds it with the release's own targets.
$(ECO12_RECTIFY)/patched.v: scripts/eco_rectify.py scripts/eco_cone.py $(ECO_GATES)/l1d_bank_frozen.json
	@test -s $(ECO_START_l1d).v || { echo "eco-top-patch: $(ECO_START_l1d).v is missing: build release 1.2's top first"; exit 1; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco12-synth-top
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_rectify.py --old $(ECO_START_l1d).v --new $(ECO12_DIR)/l1d/synth/l1d.v \
		--liberty $(ECO_LIBERTY) $(ECO_MACROS) \
		--macro "l1d_bank:$$($(PYTHON) scripts/eco_cone.py --outputs-of $(ECO_GATES)/l1d_bank_frozen.json l1d_bank)" \
		--top l1d --prefix eco_e2 --ignore-sink 'port scan_.*' \
		--tcl $(@D)/table.tcl --report $(@D)/report.json --netlist $@ --work $(@D)/cec \
		> $(@D)/rectify.log 2>&1 || (tail -20 $(@D)/rectify.log; exit 1)
	@grep "patch:\|round" $(@D)/rectify.log

.PHONY: eco-top-patch
eco-top-patch: $(ECO12_RECTIFY)/patched.v

# Views of the partition's layout ECO, each corner in a session of its own, drawn from its own
# layout in a folder of their own; its LEF drawn with M6 opened to the top as release 1.2's is
ECO_LAYOUT_DRAWN := $(ECO_DIR)/l1d_bank/abstract_layout_drawn
ECO_LAYOUT_VIEWS := $(ECO_DIR)/l1d_bank/abstract_layout
.PHONY: eco-views-bank-layout eco-views-bank-layout-drawn eco-abstract-contract eco-abstract-contract-test
eco-views-bank-layout-drawn: $(ECO_LAYOUT_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-views-bank \
		ECO_BANK_RESULTS=$(ECO_LAYOUT_RESULTS) ECO_BANK_REPORTS=$(ECO_LAYOUT_REPORTS) ECO_BANK_VIEWS=$(ECO_LAYOUT_DRAWN)

# The top's routing over the partitions stays legal: the partition's size, pins and obstructions
# below M6 are release 1.2's, and its M6 metal lies inside release 1.2's M6 obstructions
eco-abstract-contract: eco-views-bank-layout-drawn
	$(PYTHON) scripts/abstract_contract.py --open-layer M6 $(BANK_VIEWS)/l1d_bank.lef $(ECO_LAYOUT_DRAWN)/l1d_bank.lef \
		--changed-def $(ECO_LAYOUT_RESULTS)/6_final.def --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

# The views that the top and the hand-off take: the drawn Liberty, netlist and parasitics, and
# release 1.2's LEF, once the contract holds. The drawn LEF grows the ECO's own M6 wires by
# 50 nm, as release 1.2's does, so where a wire runs at a released obstruction's edge it reaches
# up to 34 nm past it, onto the top's wires' spacing; sign-off's routing check of the top's
# layout ECO found 50 such markers over u_bank1 and u_bank2 (run 28). Release 1.2's obstructions
# cover all of the ECO's M6 metal, and the top was routed against them.
eco-views-bank-layout: eco-abstract-contract
	@mkdir -p $(ECO_LAYOUT_VIEWS)
	cp -p $(ECO_LAYOUT_DRAWN)/l1d_bank.v $(foreach corner,$(BANK_CORNERS),$(ECO_LAYOUT_DRAWN)/l1d_bank_$(corner).lib \
		$(ECO_LAYOUT_DRAWN)/l1d_bank_$(corner).spef) $(ECO_LAYOUT_VIEWS)/
	cp -p $(BANK_VIEWS)/l1d_bank.lef $(ECO_LAYOUT_VIEWS)/l1d_bank.lef
	@echo "eco-views-bank-layout: $(ECO_LAYOUT_VIEWS) holds the drawn timing views and release 1.2's LEF"

# The check fails on a bad input: release 1.2's own wiring against its abstract with every other
# M6 obstruction taken out
eco-abstract-contract-test:
	@mkdir -p $(ECO_DIR)/contract_test
	awk '/^  OBS/ { obs = 1 } obs && /LAYER/ { m6 = ($$2 == "M6") } m6 && /RECT/ && (n++ % 2) { next } { print }' \
		$(BANK_VIEWS)/l1d_bank.lef > $(ECO_DIR)/contract_test/l1d_bank_cut.lef
	@if $(PYTHON) scripts/abstract_contract.py --open-layer M6 $(ECO_DIR)/contract_test/l1d_bank_cut.lef $(BANK_VIEWS)/l1d_bank.lef \
		--changed-def $(BANK_RESULTS)/6_final.def --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef; then \
		echo "eco-abstract-contract-test: FAIL the check passed an abstract with M6 obstructions taken out"; exit 1; \
	else echo "eco-abstract-contract-test: the check fails on the cut abstract, as it should"; fi

# The layout ECO on the top's routed database, with the partition's layout ECO's SS view
ECO_TOP_LAYOUT_BUILD   := $(ECO_DIR)/l1d_layout_eco
ECO_TOP_LAYOUT_RESULTS := $(ECO_TOP_LAYOUT_BUILD)/results/asap7/l1d/base
ECO_TOP_LAYOUT_REPORTS := $(ECO_TOP_LAYOUT_BUILD)/reports/asap7/l1d/base
ECO_NETLIST_l1d := ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_SETUP_MARGIN=20 ECO_ROUTED_REPAIR=0 \
	ECO_VT_MARGIN=0 ECO_SEED=7
ECO_NETLIST_DIR_l1d := $(ECO_DIR)/l1d/netlist_eco

$(ECO_NETLIST_DIR_l1d)/eco.odb: $(ECO12_RECTIFY)/patched.v $(ECO_NETLIST_STEPS) flow/l1d/eco_libraries.tcl \
		$(ECO_LAYOUT_VIEWS)/l1d_bank_SS.lib
	@mkdir -p $(@D)
	PLATFORM_DIR=$(abspath $(KIT_DIR)) ECO_LIBRARIES=flow/l1d/eco_libraries.tcl ECO_BANK_LIB=$(ECO_LAYOUT_VIEWS)/l1d_bank_SS.lib \
	ECO_RC=flow/l1d/wire_rc.tcl ECO_TOOL_STEPS=$(PNR_ECO_STEPS) \
	ECO_START=$(ECO_START_l1d).odb ECO_SDC=$(ECO_SDC_l1d) ECO_NETLIST=$< \
	ECO_REPORT=$(@D)/eco.rpt ECO_JSON=$(@D)/eco.json ECO_DRC=$(@D)/drc.rpt \
	ECO_OUT=$@ $(ECO_NETLIST_l1d) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_DONT_USE="$(TOP_DONT_USE)" \
		$(PNR) -exit -no_init -threads $(REBUILD_THREADS) eco/layout_eco_netlist.tcl > $(@D)/eco.log 2>&1 \
		|| (tail -20 $(@D)/eco.log; exit 1)
	@grep -v "^resized:" $(@D)/eco.rpt

.PHONY: eco-top-netlist eco-top-final
eco-top-netlist: $(ECO_NETLIST_DIR_l1d)/eco.odb

# Final files of the top's layout ECO in a build folder of its own: the flow's final steps read
# the ECO database as the filled layout, with the partition's layout ECO views and GDS
ECO_TOP_LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) \
	TOP_BUILD=$(ECO_TOP_LAYOUT_BUILD) BANK_ABSTRACT=$(ECO_LAYOUT_VIEWS) BANK_GDS=$(ECO_LAYOUT_RESULTS)/6_final.gds \
	TOP_BANK_CHAINS=$(BANK_REPORTS)/scan_chains.rpt TOP_SYNTH_NETLIST=$(ECO12_DIR)/l1d/synth/l1d.v

$(ECO_TOP_LAYOUT_RESULTS)/6_final.odb: $(ECO_NETLIST_DIR_l1d)/eco.odb
	@echo "== eco-top-final: final files of the top's layout ECO in $(@D)"
	rm -rf $(ECO_TOP_LAYOUT_BUILD)
	mkdir -p $(@D)
	cp $< $(@D)/6_1_fill.odb
	cp $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(@D)/
	mkdir -p $(ECO_TOP_LAYOUT_REPORTS)
	cp $(TOP_REPORTS)/scan_chains.rpt $(ECO_TOP_LAYOUT_REPORTS)/
	$(ECO_TOP_LAYOUT_MAKE) top-bank-views
	$(ECO_TOP_LAYOUT_MAKE) eco-top-final-steps
	@head -4 $(ECO_TOP_LAYOUT_REPORTS)/6_timing.rpt

eco-top-final: $(ECO_TOP_LAYOUT_RESULTS)/6_final.odb

# The flow's final steps, in the build folder that the caller names (TOP_BUILD)
.PHONY: eco-top-final-steps
eco-top-final-steps:
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds

# The top's [frozen] exceptions, from the top's layout ECO report
ECO_TOP_LAYOUT_CONFIG := signoff/l1d_layout_eco.toml
.PHONY: eco-top-except eco-top-except-check
eco-top-except: $(ECO_NETLIST_DIR_l1d)/eco.odb
	$(PYTHON) scripts/eco_frozen_except.py --report $(<D)/eco.json --config $(ECO_TOP_LAYOUT_CONFIG)

eco-top-except-check: $(ECO_NETLIST_DIR_l1d)/eco.odb
	$(PYTHON) scripts/eco_frozen_except.py --report $(<D)/eco.json --config $(ECO_TOP_LAYOUT_CONFIG) --check

# The top layout ECO's own checks: scan shift through all 40 chains from the pins, the clock and
# outline targets, and flat timing across both levels with the partition's layout ECO
ECO_TOP_LAYOUT_CHECKS = $(ECO_TOP_LAYOUT_MAKE) TOP_BANK_CHAINS=$(BANK_REPORTS)/scan_chains.rpt
.PHONY: eco-scan-sim-top-layout eco-check-targets-top-layout eco-flat-timing-top-layout eco-signoff-top-layout
eco-scan-sim-top-layout:
	$(ECO_TOP_LAYOUT_CHECKS) scan-sim-top -o $(ECO_TOP_LAYOUT_RESULTS)/6_final.v

eco-check-targets-top-layout:
	$(ECO_TOP_LAYOUT_CHECKS) check-targets-top -o $(ECO_TOP_LAYOUT_RESULTS)/6_final.def

eco-flat-timing-top-layout:
	$(ECO_TOP_LAYOUT_CHECKS) flat-timing-top -o $(ECO_TOP_LAYOUT_RESULTS)/6_final.v

# Whole sign-off run of the top's layout ECO, after its exceptions are checked
eco-signoff-top-layout: eco-top-final eco-top-except-check
	while pgrep -af "signoff[.]cli" | grep -v -e "--only" -e "--early" > /dev/null; do \
		echo "eco-signoff-top-layout: another whole sign-off run is going, waiting"; sleep 60; done
	$(SIGNOFF) run $(ECO_TOP_LAYOUT_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/l1d_layout_eco

# Both layout ECOs (run 28) from release 1.2's routed databases through their sign-off runs:
# the partition's ECO of E1 with its views and the check of its M6 contract, then the top's ECO
# of E2 on those views. Each level's own checks run first and its whole sign-off run last.
ECO_LAYOUT_OWN_CHECK_NAMES := eco-abstract-contract eco-scan-sim-bank-layout eco-check-targets-bank-layout \
                              signoff-l1d_bank_layout_eco eco-check-targets-top-layout eco-flat-timing-top-layout \
                              eco-scan-sim-top-layout signoff-l1d_layout_eco
ECO_SUB = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: eco-layout-signoff eco-layout-signoff-bank eco-layout-signoff-top
eco-layout-signoff-bank:
	$(ECO_SUB) THREADS=$(REBUILD_THREADS) eco-bank-final eco-src
	status=0; \
	$(OWN_CHECK) eco-abstract-contract $(ECO_SUB) eco-views-bank-layout || status=1; \
	$(OWN_CHECK) eco-scan-sim-bank-layout $(ECO_SUB) eco-scan-sim-bank-layout || status=1; \
	$(OWN_CHECK) eco-check-targets-bank-layout $(ECO_SUB) eco-check-targets-bank-layout || status=1; \
	$(OWN_CHECK) signoff-l1d_bank_layout_eco $(ECO_SUB) eco-signoff-bank-layout || status=1; \
	exit $$status

eco-layout-signoff-top:
	$(ECO_SUB) THREADS=$(REBUILD_THREADS) eco-top-final eco12-src
	status=0; \
	$(OWN_CHECK) eco-check-targets-top-layout $(ECO_SUB) eco-check-targets-top-layout || status=1; \
	$(OWN_CHECK) eco-flat-timing-top-layout $(ECO_SUB) eco-flat-timing-top-layout || status=1; \
	$(OWN_CHECK) eco-scan-sim-top-layout $(ECO_SUB) eco-scan-sim-top-layout || status=1; \
	$(OWN_CHECK) signoff-l1d_layout_eco $(ECO_SUB) eco-signoff-top-layout || status=1; \
	exit $$status

eco-layout-signoff:
	$(ECO_SUB) eco-layout-signoff-bank || echo "eco-layout-signoff: eco-layout-signoff-bank failed, see the summary"
	$(ECO_SUB) eco-layout-signoff-top || echo "eco-layout-signoff: eco-layout-signoff-top failed, see the summary"

# The extended runs of fixes E1 and E2 on both layout ECOs' netlists, with the bench of their
# own copy: release 1.2's routed netlists must fail them, the layout ECOs' pass
.PHONY: eco-bench-netlists-layout
eco-bench-netlists-layout:
	$(ECO12_MAKE) eco-bench-netlists ECO_BENCH_NETLIST_RUNS="parity misses" ECO_NETLIST_CASE=layout-eco \
		ECO_BENCH_NETLIST_DIR=$(ECO12_DIR)/bench_netlists_layout \
		ECO_TOP_NETLIST=$(ECO_TOP_LAYOUT_RESULTS)/6_final.v ECO_BANK_NETLIST=$(ECO_LAYOUT_RESULTS)/6_final.v

# Hand-off of both layout ECOs: the release 1.2 targets, given the layout ECOs' files
ECO_LAYOUT_HANDOFF ?= build/handoff_layout_eco
ECO_LAYOUT_HANDOFF_FILES = HANDOFF=$(ECO_LAYOUT_HANDOFF) HANDOFF_TRIAL_LOGS=$(ECO_LAYOUT_HANDOFF)_trial \
	BANK_VIEWS=$(ECO_LAYOUT_VIEWS) BANK_RESULTS=$(ECO_LAYOUT_RESULTS) TOP_BUILD=$(ECO_TOP_LAYOUT_BUILD) \
	BANK_ABSTRACT=$(ECO_LAYOUT_VIEWS) BANK_GDS=$(ECO_LAYOUT_RESULTS)/6_final.gds TOP_BANK_CHAINS=$(BANK_REPORTS)/scan_chains.rpt

.PHONY: eco-handoff-layout eco-handoff-trial-layout
# The GDS files are taken as they stand, never remade here
eco-handoff-layout:
	@test -s $(ECO_TOP_LAYOUT_RESULTS)/6_final.gds || { echo "eco-handoff-layout: $(ECO_TOP_LAYOUT_RESULTS)/6_final.gds is missing: run make eco-layout-signoff first"; exit 1; }
	$(ECO_SUB) handoff $(ECO_LAYOUT_HANDOFF_FILES) -o $(ECO_TOP_LAYOUT_RESULTS)/6_final.gds

eco-handoff-trial-layout:
	$(ECO_SUB) handoff-trial $(ECO_LAYOUT_HANDOFF_FILES)
