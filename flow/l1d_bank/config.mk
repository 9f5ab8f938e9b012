# Bank partition flow settings

# Design and kit
export DESIGN_NAME       = l1d_bank
export DESIGN_NICKNAME   = l1d_bank
export PLATFORM          = asap7
export PLATFORM_DIR      = $(abspath $(DESIGN_DIR)/../../build/kit/asap7)
export WORK_HOME         = $(abspath $(DESIGN_DIR)/../../build/l1d_bank)
export NUM_CORES         = 4
export OR_SEED           = 7

# Libraries: SS for synthesis, the two macros with a typical view only
export CORNER            = WC
export ASAP7_USE_VT      = RVT LVT SLVT
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                           $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# Repair at SS and FF together, the macros' one view at both
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# Synthesis, done ahead of the flow
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/l1d_bank.v
export SDC_FILE          = $(abspath $(DESIGN_DIR)/../../constraints/l1d_bank.func.sdc)
export BANK_SDC_FILE     = $(SDC_FILE)

# Floorplan: 93 um tall, width from 54% utilization, pins on the south edge
export CORE_UTILIZATION  = 54
export CORE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/outline.tcl
export FOOTPRINT_TCL     = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../common/scan_swap.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/keepout.tcl
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Taps and power grid
export TAPCELL_TCL       = $(DESIGN_DIR)/../common/taps.tcl
export PDN_TCL           = $(DESIGN_DIR)/grid.tcl
export POST_PDN_TCL      = $(DESIGN_DIR)/../common/grid_check.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Global placement
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place_reports.tcl

# Clock tree
# The tree is built from the clk pin without the macros, and the repair of setup and hold
# runs in the hook, after the constraints are read again against the built tree.
export PRE_CTS_TCL       = $(DESIGN_DIR)/clock_prepare.tcl
export POST_CTS_TCL      = $(DESIGN_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW      = 25
export CTS_ARGS          = -root_buf BUFx12f_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL \
                           -sink_clustering_enable -repair_clock_nets \
                           $(if $(CTS_SKEW_OPTION),$(CTS_SKEW_OPTION) $(CTS_MAX_SKEW))
export CLOCK_REPORT_TCL  = $(abspath $(DESIGN_DIR)/../../scripts/clock_report.tcl)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Final reports, with the parasitics of each corner
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_reports.tcl
