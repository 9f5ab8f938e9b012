# Top (l1d) layout flow

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

TOP_BUILD         ?= build/l1d
TOP_SYNTH_NETLIST ?= $(TOP_BUILD)/synth/l1d.v
TOP_SDC           ?= constraints/l1d.func.sdc
KIT_DIR           ?= build/kit/asap7
FLOW_HOME         ?= /opt/orfs/flow
PYTHON            ?= python3

# Partition views: the routed partition's LEF, timing views at each corner and GDS
BANK_ABSTRACT ?= build/l1d_bank/abstract
BANK_LEF      ?= $(BANK_ABSTRACT)/l1d_bank.lef
BANK_LIB      ?= $(BANK_ABSTRACT)/l1d_bank_SS.lib
BANK_GDS      ?= build/l1d_bank/results/asap7/l1d_bank/base/6_final.gds
TOP_BANK_CORNERS = SS TT FF
TOP_BANK_CHAINS ?= build/l1d_bank/reports/asap7/l1d_bank/base/scan_chains.rpt

# The run takes a copy of the views, so that new ones written meanwhile change no stage
TOP_BANK_DIR = $(TOP_BUILD)/abstract
TOP_BANK_LEF = $(TOP_BANK_DIR)/l1d_bank.lef
TOP_BANK_GDS = $(TOP_BANK_DIR)/l1d_bank.gds
TOP_BANK_NETLIST = $(TOP_BANK_DIR)/l1d_bank.v
TOP_BANK_LIBS = $(foreach corner,$(TOP_BANK_CORNERS),$(TOP_BANK_DIR)/l1d_bank_$(corner).lib)

# Strip width: west end, four partitions, three channels and the east column
TOP_BANK_WIDTH  = $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(TOP_BANK_LEF))
TOP_STRIP_WIDTH = $(shell awk -v bank=$(TOP_BANK_WIDTH) 'BEGIN { print 6 + 4 * bank + 3 * 8 + 24 }')
TOP_STRIP_HEIGHT = 150

TOP_RESULTS = $(TOP_BUILD)/results/asap7/l1d/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/l1d/base
TOP_LOGS    = $(TOP_BUILD)/logs/asap7/l1d/base
TOP_IMAGES  = $(TOP_BUILD)/images

TOP_ORFS = $(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set: include the tools make file)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	PLATFORM_DIR=$(abspath $(KIT_DIR)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	CTS_SKEW_OPTION='$(PNR_CTS_SKEW_OPTION)' \
	PNR_SETTINGS_TCL=$(if $(PNR_SETTINGS),$(abspath $(PNR_SETTINGS))) \
	PNR_NET_LAYERS_TCL=$(if $(PNR_NET_LAYERS),$(abspath $(PNR_NET_LAYERS))) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(TOP_RESULTS)/1_2_yosys.sdc) \
	TOP_SDC_FILE=$(abspath $(TOP_SDC)) \
	DIE_AREA="0 0 $(TOP_STRIP_WIDTH) $(TOP_STRIP_HEIGHT)" \
	BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
	BANK_LIB=$(abspath $(TOP_BANK_DIR)/l1d_bank_SS.lib) \
	BANK_LIB_FAST=$(abspath $(TOP_BANK_DIR)/l1d_bank_FF.lib) \
	BANK_GDS=$(abspath $(TOP_BANK_GDS))

# The platform's list is replaced on the command line, where DFFHQx4 joins it, since the
# platform would overwrite a list in the design's settings.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run a script on a saved stage, with the flow's libraries and settings
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

.PHONY: place-top cts-top route-top final-top gds-top top-images top-images-routed \
        timing-top clock-report-top check-targets-top flat-timing-top signoff-top \
        clean-top-floorplan clean-top-place clean-top-cts clean-top-route clean-top-final

place-top: synth-top $(foreach stage,2_floorplan 3_place 3_grt,$(TOP_RESULTS)/$(stage).def) \
           $(TOP_REPORTS)/timing_place_ss.rpt $(TOP_REPORTS)/spine_cuts.rpt top-images

# Synthesized netlist and constraints
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH_NETLIST)
	@echo "== place-top: netlist $<"
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	echo "source $(abspath $(TOP_SDC))" > $@

# Partition views
# The copies have no prerequisites of their own, so that this make never reaches the
# partition's rules; `make top-bank-views` takes the partition's current views.
.PHONY: top-bank-views
top-bank-views:
	rm -f $(TOP_BANK_LEF) $(TOP_BANK_LIBS) $(TOP_BANK_GDS) $(TOP_BANK_NETLIST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_BANK_LEF) $(TOP_BANK_LIBS) $(TOP_BANK_GDS) \
		$(TOP_BANK_NETLIST)

$(TOP_BANK_LEF):
	@test -f $(BANK_LEF) || (echo "no partition LEF $(BANK_LEF)"; exit 1)
	mkdir -p $(@D)
	cp $(BANK_LEF) $@

$(TOP_BANK_DIR)/l1d_bank_%.lib:
	@test -f $(BANK_ABSTRACT)/l1d_bank_$*.lib || (echo "no partition view $(BANK_ABSTRACT)/l1d_bank_$*.lib"; exit 1)
	mkdir -p $(@D)
	cp $(BANK_ABSTRACT)/l1d_bank_$*.lib $@

$(TOP_BANK_NETLIST):
	@test -f $(BANK_ABSTRACT)/l1d_bank.v || (echo "no partition netlist $(BANK_ABSTRACT)/l1d_bank.v"; exit 1)
	mkdir -p $(@D)
	cp $(BANK_ABSTRACT)/l1d_bank.v $@

$(TOP_BANK_GDS):
	@test -f $(BANK_GDS) || (echo "no partition GDS $(BANK_GDS)"; exit 1)
	mkdir -p $(@D)
	cp $(BANK_GDS) $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_BANK_LEF) \
                            $(TOP_BANK_LIBS) | $(KIT_DIR)
	@echo "== place-top: strip $(TOP_STRIP_WIDTH) x $(TOP_STRIP_HEIGHT) um from a partition $(TOP_BANK_WIDTH) um wide"
	$(TOP_ORFS) do-1_synth

# Floorplan, scan flops, L2 region, macros, taps and grid
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW_DIR)/config.mk \
		$(addprefix $(TOP_FLOW_DIR)/,pins.tcl strip.tcl floorplan_finish.tcl clock_plan.tcl flow_constraints.tcl bus_plan.tcl bus_plan_nets.tcl) \
		flow/common/scan_swap.tcl $(PNR_SETTINGS) $(PNR_NET_LAYERS)
	@echo "== place-top: floorplan, pins and scan flops"
	$(TOP_ORFS) do-2_1_floorplan

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_FLOW_DIR)/macros.tcl $(TOP_FLOW_DIR)/tapcell.tcl
	@echo "== place-top: partitions and fill buffer"
	$(TOP_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_2_floorplan_macro.odb $(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/grid_trim.tcl $(TOP_FLOW_DIR)/grid_check.tcl
	@echo "== place-top: power grid"
	$(TOP_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, scan stitching, repair and legalization
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(addprefix $(TOP_FLOW_DIR)/,anchors.tcl anchors_release.tcl place_finish.tcl bus_plan_nets.tcl) $(TOP_FLOW_DIR)/scan_chains.tcl $(TOP_FLOW_DIR)/place_repair.tcl \
		$(TOP_FLOW_DIR)/wire_rc.tcl
	@echo "== place-top: placement"
	$(TOP_ORFS) do-place

# Global route of the placement, with its timing, layer overflow and congestion map
$(TOP_RESULTS)/3_grt.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/global_route.tcl $(TOP_FLOW_DIR)/congestion.tcl $(TOP_FLOW_DIR)/fastroute.tcl \
		$(TOP_FLOW_DIR)/bus_plan_release.tcl
	@echo "== place-top: global route of the placement"
	$(call top_run,$(TOP_FLOW_DIR)/global_route.tcl,3_grt)

$(TOP_REPORTS)/congestion.tsv: $(TOP_RESULTS)/3_grt.odb

# DEF of each stage
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(call top_run,$(FLOW_HOME)/scripts/write_def.tcl,$*_def)

# Slow-corner timing after placement and the spine cuts
$(TOP_REPORTS)/timing_place_ss.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/timing.tcl
	@echo "== place-top: timing at SS after placement"
	TIMING_STAGE=3_place TIMING_REPORT=$(abspath $@) $(call top_run,$(TOP_FLOW_DIR)/timing.tcl,3_timing_ss)

$(TOP_REPORTS)/spine_cuts.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/cuts.tcl
	@echo "== place-top: spine cuts"
	CUTS_REPORT=$(abspath $@) $(call top_run,$(TOP_FLOW_DIR)/cuts.tcl,3_spine_cuts)

# Pictures of the placement and of its congestion
top-images: $(TOP_RESULTS)/3_grt.def $(TOP_REPORTS)/congestion.tsv
	@echo "== place-top: pictures in $(TOP_IMAGES)"
	mkdir -p $(TOP_IMAGES)
	$(PYTHON) $(TOP_FLOW_DIR)/pictures.py congestion $(TOP_REPORTS)/congestion.tsv $(TOP_IMAGES)/congestion.png
	$(PYTHON) $(TOP_FLOW_DIR)/pictures.py placement --def $< \
	  $(foreach lef,$(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_BANK_LEF) $(KIT_DIR)/lef/fakeregfile_64x64.lef,--lef $(lef)) \
	  $(TOP_IMAGES)/placement.png

# Clock tree: register tree, fill buffer and partition clock pins, then setup and hold repair
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/clock_prepare.tcl $(TOP_FLOW_DIR)/clock_finish.tcl $(TOP_FLOW_DIR)/clock_root.tcl $(TOP_FLOW_DIR)/scan_restitch.tcl $(TOP_FLOW_DIR)/port_hold.tcl $(TOP_FLOW_DIR)/timing_groups.tcl \
		scripts/clock_report_top.tcl $(TOP_SDC)
	@echo "== cts-top: clock tree"
	$(TOP_ORFS) do-cts
	@cat $(TOP_REPORTS)/4_clock.rpt

cts-top: $(TOP_RESULTS)/4_cts.odb

# Global route after the tree with its repair, to judge a layout before the detailed route
.PHONY: grt-top
grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_DIR)/bus_plan_release.tcl
	@echo "== grt-top: global route after the tree"
	$(TOP_ORFS) do-5_1_grt
	@grep -h "Total  *[0-9]" $(TOP_LOGS)/5_1_grt.log | tail -1

# Global route with repair, detailed route and fill cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_DIR)/bus_plan_release.tcl $(PNR_ROUTE_ECO) $(PNR_VT_RECOVER)
	@echo "== route-top: global and detailed route"
	$(TOP_ORFS) do-route
	@grep -h "Total  *[0-9]" $(TOP_LOGS)/5_1_grt.log | tail -1
	@grep -h "Number of violations\|Total wire length\|Total number of vias" $(TOP_LOGS)/5_2_route.log | tail -3
	@echo "== route-top: repair on the routed wires"
	cp $@ $(TOP_RESULTS)/5_3_route_before_repair.odb
	$(call top_run,$(PNR_ROUTE_ECO),5_4_route_repair)
	@grep -q "^route repair: wrote" $(TOP_LOGS)/5_4_route_repair.log \
		|| (echo "route-top: the repair on the routed wires did not finish"; exit 1)
	@grep -h "^worst slack\|^tns" $(TOP_LOGS)/5_4_route_repair.log
	@echo "== route-top: SLVT cells with setup slack to spare swapped to LVT"
	$(call top_run,$(PNR_VT_RECOVER),5_5_vt_recover)
	@grep -q "^vt: wrote" $(TOP_LOGS)/5_5_vt_recover.log \
		|| (echo "route-top: the threshold recovery did not finish"; exit 1)
	@grep -h "^vt:" $(TOP_LOGS)/5_5_vt_recover.log

route-top: $(TOP_RESULTS)/5_route.odb

# Final database, DEF, netlist, parasitics and reports at both corners
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW_DIR)/final_prepare.tcl $(TOP_FLOW_DIR)/final_reports.tcl
	@echo "== final-top: final database and reports"
	$(TOP_ORFS) do-finish
	@cat $(TOP_REPORTS)/6_timing.rpt | head -4
	@cat $(TOP_REPORTS)/6_clock.rpt

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.odb

final-top: $(TOP_RESULTS)/6_final.odb

# GDS merged with the partitions' GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_BANK_GDS)
	@echo "== gds-top: merge with the partition GDS"
	$(TOP_ORFS) do-gds

gds-top: $(TOP_RESULTS)/6_final.gds


# Picture of the routed top
top-images-routed: $(TOP_RESULTS)/6_final.def
	mkdir -p $(TOP_IMAGES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $(TOP_IMAGES))/routed.png \
		PICTURE_LEFS="$(abspath $(TOP_BANK_LEF)) $(abspath $(KIT_DIR))/lef/fakeregfile_64x64.lef" \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) openroad -exit -no_init $(TOP_FLOW_DIR)/picture.tcl

# Flat timing across both levels, at SS and FF, in both modes
flat-timing-top: $(TOP_RESULTS)/6_final.v
	FLAT_TOP_NETLIST=$(abspath $(TOP_RESULTS))/6_final.v FLAT_TOP_SPEF=$(abspath $(TOP_RESULTS))/6_final.spef \
		FLAT_BANK_NETLIST=$(abspath $(TOP_BANK_NETLIST)) \
		FLAT_BANK_SPEF_DIR=$(abspath $(BANK_ABSTRACT)) FLAT_REPORT=$(abspath $(TOP_REPORTS))/flat_timing.rpt \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) FLAT_TIMER='$(PNR) -threads 4' \
		$(PNR) -no_init -no_splash -exit scripts/flat_timing.tcl

# Scan shift through every chain of both levels, from the block's pins
# The partition netlist is the one whose views the top was built on.
.PHONY: scan-sim-top
scan-sim-top: $(TOP_RESULTS)/6_final.v $(TOP_BANK_NETLIST)
	SCAN_TOP_NETLIST=$(abspath $<) SCAN_TOP_CHAINS=$(abspath $(TOP_REPORTS))/scan_chains.rpt \
		SCAN_BANK_NETLIST=$(abspath $(TOP_BANK_NETLIST)) \
		SCAN_BANK_CHAINS=$(abspath $(TOP_BANK_CHAINS)) \
		SCAN_WORK=$(abspath $(TOP_BUILD))/scan_sim PLATFORM_DIR=$(abspath $(KIT_DIR)) \
		bash scripts/scan_shift_sim_top.sh

# Targets that sign-off does not measure
check-targets-top: $(TOP_RESULTS)/6_final.def
	CHECK_DEF=$(abspath $(TOP_RESULTS))/6_final.def CLOCK_REPORT=$(abspath $(TOP_REPORTS))/6_clock.rpt \
		BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
		PLATFORM_DIR=$(abspath $(KIT_DIR)) openroad -exit -no_init -threads 4 scripts/check_targets_top.tcl

# Sign-off of the top, rebuilt from synthesis on the partition's current views
# The top's own scripts run first and the command's run last, so that nothing writes a file of
# the top after sign-off has judged it. The target fails if any of them failed. Every stage
# takes REBUILD_THREADS, whatever THREADS the caller gives. The machine takes one whole
# sign-off run at a time.
.PHONY: clean-top
clean-top:
	rm -rf $(TOP_SYNTH_NETLIST) $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS) $(TOP_BUILD)/objects $(TOP_BANK_DIR) $(TOP_IMAGES)

signoff-top: clean-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) synth-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-bank-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) place-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) gds-top top-images-routed
	status=0; \
	$(OWN_CHECK) check-targets-top $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) check-targets-top || status=1; \
	$(OWN_CHECK) flat-timing-top $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) flat-timing-top || status=1; \
	$(OWN_CHECK) scan-sim-top $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(REBUILD_THREADS) scan-sim-top || status=1; \
	while pgrep -af "signoff[.]cli" | grep -v -e "--only" -e "--early" > /dev/null; do \
		echo "signoff-top: another whole sign-off run is going, waiting"; sleep 60; done; \
	$(OWN_CHECK) signoff-l1d $(SIGNOFF) run signoff/l1d.toml -j $(SIGNOFF_JOBS) --out build/signoff/l1d || status=1; \
	exit $$status

# Restart from a stage after a change of its settings
clean-top-final:
	rm -f $(TOP_RESULTS)/6_* $(TOP_REPORTS)/6_*
clean-top-route: clean-top-final
	rm -f $(TOP_RESULTS)/5_* $(TOP_REPORTS)/5_*
clean-top-cts: clean-top-route
	rm -f $(TOP_RESULTS)/4_* $(TOP_REPORTS)/4_*
clean-top-place: clean-top-cts
	rm -f $(TOP_RESULTS)/3_* $(TOP_REPORTS)/timing_place_ss.rpt $(TOP_REPORTS)/spine_cuts.rpt \
		$(TOP_REPORTS)/congestion* $(TOP_REPORTS)/timing_grt_ss.rpt
clean-top-floorplan: clean-top-place
	rm -f $(TOP_RESULTS)/2_*

# Cells of the top by cause, at each saved stage, and the hold paths of the final stage
TOP_CENSUS = $(TOP_BUILD)/census
TOP_CENSUS_STAGES = 3_place 4_cts 5_1_grt 5_3_route_before_repair

.PHONY: census-top
census-top:
	mkdir -p $(TOP_CENSUS)
	$(foreach stage,$(TOP_CENSUS_STAGES),\
		CENSUS_STAGE=$(stage) CENSUS_SDC=$(if $(filter 5_3%,$(stage)),5_route,$(stage)) CENSUS_OUT=$(abspath $(TOP_CENSUS))/$(stage).tsv \
		$(call top_run,scripts/cell_census.tcl,census_$(stage)) &&) true
	CENSUS_STAGE=6_final CENSUS_PATHS=1 CENSUS_OUT=$(abspath $(TOP_CENSUS))/6_final.tsv \
		$(call top_run,scripts/cell_census.tcl,census_6_final)
	$(PYTHON) scripts/cell_census.py $(TOP_CENSUS)/6_final.tsv \
		$(foreach stage,$(TOP_CENSUS_STAGES),--stage $(stage)=$(TOP_CENSUS)/$(stage).tsv) | tee $(TOP_CENSUS)/census.txt

# Reading of the global route after the tree: where the overflow is and which nets cross there
# (runs/top_22_overflow_and_trunk.rst)
TOP_READING = $(TOP_BUILD)/reading

.PHONY: route-reading-top
route-reading-top:
	READING_STAGE=5_1_grt READING_DIR=$(abspath $(TOP_READING)) $(call top_run,scripts/route_reading.tcl,reading_5_1_grt)
	@grep -q "^reading: 5_1_grt written" $(TOP_LOGS)/reading_5_1_grt.log \
		|| (echo "route-reading-top: the dump did not finish"; exit 1)
	$(PYTHON) scripts/route_reading.py $(TOP_READING) $(TOP_REPORTS)/congestion_post_recover_power.rpt \
		> $(TOP_READING)/reading.txt
	@cat $(TOP_READING)/reading.txt

# Run a script on a saved stage with the flow's libraries and settings (TOP_SCRIPT, TOP_SCRIPT_LOG)
.PHONY: top-script
top-script:
	$(call top_run,$(TOP_SCRIPT),$(or $(TOP_SCRIPT_LOG),top_script))

# Power of the top's sign-off run by partition, cell class and threshold
.PHONY: power-split-top
power-split-top:
	$(PYTHON) scripts/power_split.py build/signoff/l1d/power/instances.tsv $(TOP_CENSUS)/6_final.tsv \
		--partition-mw $$($(PYTHON) -c "import json; print(json.load(open('build/signoff/l1d_bank/report.json'))['figures']['power_mw'])") \
		| tee $(TOP_CENSUS)/power.txt
