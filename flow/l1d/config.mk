# Top (l1d) layout settings

export DESIGN_NAME     = l1d
export DESIGN_NICKNAME = l1d
export PLATFORM        = asap7
export NUM_CORES       = 4

# Libraries
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS += $(BANK_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS += $(BANK_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Floorplan
# The rows start two rows above the south edge, so the first rail is clear of the pin field
# and takes its vias to the straps.
export CORE_AREA          = 0 0.54 $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA))
export FOOTPRINT_TCL      = $(DESIGN_DIR)/pins.tcl

# Macros and taps
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export TAPCELL_TCL         = $(DESIGN_DIR)/tapcell.tcl

# Power grid
export PDN_TCL      = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/grid_check.tcl

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Global route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
