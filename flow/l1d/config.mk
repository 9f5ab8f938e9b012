# Top (l1d) layout settings

export DESIGN_NAME     = l1d
export DESIGN_NICKNAME = l1d
export PLATFORM        = asap7
export NUM_CORES       = 4
export OR_SEED         = 7

# Libraries: SS for the single-corner steps, the partition's routed views at each corner
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS += $(BANK_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(BANK_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_GDS  += $(BANK_GDS)

# Repair at SS and FF together
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export BANK_LIB_SLOW  = $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# The flow's constraints leave scan_en free, so that the shift paths through the scan
# inputs are timed and get hold repair; sign-off's modes hold it by case analysis.
export L1D_SCAN_FREE = 1

# Floorplan
# The rows start two rows above the south edge, so the first rail is clear of the pin field
# and takes its vias to the straps.
export CORE_AREA          = 0 0.54 $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA))
export FOOTPRINT_TCL      = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan_finish.tcl

# Macros and taps
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(DESIGN_DIR)/tapcell.tcl

# Power grid
export PDN_TCL      = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/grid_check.tcl

# Placement: L2 anchors, scan stitching after global placement, setup repair after legalization
export PLACE_DENSITY          = 0.45
# Two sites of padding each side in global placement thin out the cluster's pin access on
# M2 and M4 (runs/top_07_spine_congestion.rst).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/anchors.tcl
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/place_finish.tcl
export POST_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN     = 10
export TNS_END_PERCENT        = 100

# Clock tree
# One tree from the root mux takes the registers, the fill buffer's clock pins and the four
# partition clk pins, which the tree builder balances against their views' insertion delay.
# A trunk of our own to the partitions, with the fill buffer hung on the register tree,
# left the far partition 209 ps late (runs/top_05_clock_tree.rst). Setup and hold are
# repaired in the hook once the constraints have been read again against the built tree.
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_finish.tcl
# Clock wire spacing on M4 to M7, as a multiple of the layer's own (empty for none)
export CLOCK_NDR_SPACING     ?=
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW           = 40
export CTS_ARGS               = -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
                                -sink_clustering_enable -repair_clock_nets \
                                $(if $(CTS_SKEW_OPTION),$(CTS_SKEW_OPTION) $(CTS_MAX_SKEW))
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 10
export CLOCK_REPORT_TCL       = $(abspath $(DESIGN_DIR)/../../scripts/clock_report_top.tcl)

# Wire plan of the spine (specification, section Wire plan), off in release 1.2's flow
# BUS_PLAN=1 holds the far banks' responses, events and write bus to M6 and M7, keeps global
# placement's repairs off them and frees their pin pieces before each global route.
export BUS_PLAN              ?= 0
export BUS_PLAN_BANKS        ?= u_bank0 u_bank1 u_bank3
export BUS_PLAN_PINS         ?= rsp_* mem_* wr_*
export BUS_PLAN_LAYERS       ?= M6-M7
export BUS_PLAN_FILL_DATA    ?= 0
export BUS_PLAN_PORTS        ?=
export BUS_PLAN_RELEASE_SPAN ?= 100
export BUS_PLAN_RELEASE_SPAN_PIN ?=
export BUS_PLAN_UNBUFFERED_PLACEMENT ?= 1

# Global and detailed route
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/bus_plan_release.tcl

export FASTROUTE_TCL         = $(DESIGN_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export SKIP_INCREMENTAL_REPAIR = 0
# The route is kept with the overflow that the repair leaves, so that the detailed router,
# not the global router's reserve, decides (runs/top_06_route_and_final.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Detailed routing stops after 24 passes. On the crowded spine of runs/top_06 the violations
# fell from 327,006 to 92,688 in ten passes and each later pass gained less; once the spine
# was relieved (runs/top_07) the route was clean at its tenth pass.
export DETAILED_ROUTE_END_ITERATION = 24

# Final reports
export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_reports.tcl
