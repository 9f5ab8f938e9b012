# Top wire parasitics

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4 to M7 with
# M5 at 19 ohm/um, so the stock value gives a tree built for wires that are too slow.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
