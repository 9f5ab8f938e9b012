# Top (l1d) layout flow

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

TOP_BUILD         ?= build/l1d
TOP_SYNTH_NETLIST ?= $(TOP_BUILD)/synth/l1d.v
TOP_SDC           ?= constraints/l1d.func.sdc
KIT_DIR           ?= build/kit/asap7
FLOW_HOME         ?= /opt/orfs/flow
PYTHON            ?= python3

# Partition abstract: early LEF and slow-corner Liberty of the placed partition
BANK_ABSTRACT ?= build/l1d_bank/abstract
BANK_LEF      ?= $(BANK_ABSTRACT)/l1d_bank.lef
BANK_LIB      ?= $(BANK_ABSTRACT)/l1d_bank.lib

# The run takes a copy of the abstract, so that a new one written meanwhile changes no stage
TOP_BANK_LEF = $(TOP_BUILD)/abstract/l1d_bank.lef
TOP_BANK_LIB = $(TOP_BUILD)/abstract/l1d_bank.lib

# Strip width: west end, four partitions, three channels and the east column
TOP_BANK_WIDTH  = $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(TOP_BANK_LEF))
TOP_STRIP_WIDTH = $(shell awk -v bank=$(TOP_BANK_WIDTH) 'BEGIN { print 6 + 4 * bank + 3 * 8 + 24 }')
TOP_STRIP_HEIGHT = 150

TOP_RESULTS = $(TOP_BUILD)/results/asap7/l1d/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/l1d/base
TOP_IMAGES  = $(TOP_BUILD)/images

TOP_ORFS = $(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set: include the tools make file)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
	WORK_HOME=$(abspath $(TOP_BUILD)) \
	PLATFORM_DIR=$(abspath $(KIT_DIR)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH_NETLIST)) \
	SDC_FILE=$(abspath $(TOP_RESULTS)/1_2_yosys.sdc) \
	DIE_AREA="0 0 $(TOP_STRIP_WIDTH) $(TOP_STRIP_HEIGHT)" \
	BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
	BANK_LIB=$(if $(BANK_LIB),$(abspath $(TOP_BANK_LIB)))

# Run a script on a saved stage, with the flow's libraries and settings
top_run = $(TOP_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

.PHONY: place-top ir-top top-images clean-top-floorplan clean-top-place clean-top-grt

place-top: synth-top $(foreach stage,2_floorplan 3_place 4_grt,$(TOP_RESULTS)/$(stage).def) \
           $(TOP_REPORTS)/timing_place_ss.rpt $(TOP_REPORTS)/spine_cuts.rpt top-images

# Synthesized netlist and constraints
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH_NETLIST)
	@echo "== place-top: netlist $<"
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	echo "source $(abspath $(TOP_SDC))" > $@

$(TOP_BANK_LEF): $(BANK_LEF)
	mkdir -p $(@D)
	cp $< $@

$(TOP_BANK_LIB): $(BANK_LIB)
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_BANK_LEF) \
                            $(if $(BANK_LIB),$(TOP_BANK_LIB)) | $(KIT_DIR)
	@echo "== place-top: strip $(TOP_STRIP_WIDTH) x $(TOP_STRIP_HEIGHT) um from a partition $(TOP_BANK_WIDTH) um wide"
	$(TOP_ORFS) do-1_synth

# Floorplan, macros, taps and grid
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOW_DIR)/pins.tcl $(TOP_FLOW_DIR)/strip.tcl
	@echo "== place-top: floorplan and pins"
	$(TOP_ORFS) do-2_1_floorplan

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_FLOW_DIR)/macros.tcl $(TOP_FLOW_DIR)/tapcell.tcl
	@echo "== place-top: partitions and fill buffer"
	$(TOP_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_2_floorplan_macro.odb $(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/grid_check.tcl
	@echo "== place-top: power grid"
	$(TOP_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, repair and legalization
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	@echo "== place-top: placement"
	$(TOP_ORFS) do-place

# Global route of the placement, with its timing, layer overflow and congestion map
$(TOP_RESULTS)/4_grt.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/global_route.tcl $(TOP_FLOW_DIR)/congestion.tcl
	@echo "== place-top: global route"
	$(call top_run,$(TOP_FLOW_DIR)/global_route.tcl,4_grt)

$(TOP_REPORTS)/congestion.tsv: $(TOP_RESULTS)/4_grt.odb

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
top-images: $(TOP_RESULTS)/4_grt.def $(TOP_REPORTS)/congestion.tsv
	@echo "== place-top: pictures in $(TOP_IMAGES)"
	mkdir -p $(TOP_IMAGES)
	$(PYTHON) $(TOP_FLOW_DIR)/pictures.py congestion $(TOP_REPORTS)/congestion.tsv $(TOP_IMAGES)/congestion.png
	$(PYTHON) $(TOP_FLOW_DIR)/pictures.py placement --def $< \
	  $(foreach lef,$(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_BANK_LEF) $(KIT_DIR)/lef/fakeregfile_64x64.lef,--lef $(lef)) \
	  $(TOP_IMAGES)/placement.png

# Static drop on the first complete grid, with the placed cells at the typical corner
ir-top: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/ir.tcl
	@echo "== ir-top: static drop from the bumps"
	IR_REPORT=$(abspath $(TOP_REPORTS))/ir.rpt $(call top_run,$(TOP_FLOW_DIR)/ir.tcl,3_ir) CORNER=TC

# Restart from a stage after a change of its settings
clean-top-grt:
	rm -f $(TOP_RESULTS)/4_* $(TOP_REPORTS)/congestion* $(TOP_REPORTS)/timing_grt_ss.rpt
clean-top-place: clean-top-grt
	rm -f $(TOP_RESULTS)/3_* $(TOP_REPORTS)/timing_place_ss.rpt $(TOP_REPORTS)/spine_cuts.rpt
clean-top-floorplan: clean-top-place
	rm -f $(TOP_RESULTS)/2_*
