# Tool names and common options

THREADS ?= 3

# Synthesis
SYNTH        ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_FLAGS  ?= --threads $(THREADS) --same-polarity --sdc-dir /opt/signoff

# Place and route; the layout flow takes it as OPENROAD_EXE on its own command line
PNR          ?= laypnr
OPENROAD_EXE ?= $(or $(shell command -v $(PNR) 2>/dev/null),$(PNR))
PNR_FLAGS    ?= -no_init -no_splash -exit -threads $(THREADS)

# Option of the tree builder that bounds the skew; a layout flow adds its own limit after it
PNR_CTS_SKEW_OPTION ?= -max_skew

# Settings of the place-and-route tool kept in a layout's database, read by the top's floorplan
PNR_SETTINGS ?= tools/pnr_settings.tcl

# Layer rules of single nets, for the top's wire plan
PNR_NET_LAYERS ?= tools/net_layers.tcl

# Repair of timing and limits on a routed layout, run as a stage of its own
PNR_ROUTE_ECO ?= tools/route_eco.tcl

# Swap of SLVT cells with setup slack to spare to LVT on the repaired route
PNR_VT_RECOVER ?= tools/vt_recover.tcl

# The tool's own steps of a layout ECO by a patched netlist (eco/layout_eco_netlist.tcl)
PNR_ECO_STEPS ?= tools/eco_layout_steps.tcl

# Simulation
SIM          ?= poppy
SIM_FLAGS    ?= sim --threads $(THREADS)

# Equivalence
EQUIV        ?= eqcheck
EQUIV_FLAGS  ?= --threads $(THREADS)

# Print each tool's version as the tool gives it
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version

.PHONY: tool-versions
