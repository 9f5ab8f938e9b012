# Flow constraints beside the functional SDC

# Give scan_en the shift clock's ten cycles
# The flow leaves scan_en free so that the shift paths get hold repair, but scan_en only
# changes with the chains stopped and the 10 ns shift clock selected; timed in one 952 ps
# cycle from its 380 ps budget it would pull every scan enable buffer into setup repair.
# This constraint stays in the flow; sign-off holds scan_en constant in both modes and
# times no path from it.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Load every output as the shift mode does
# The functional mode loads the response and ready pins with 3 fF, and the repairs then left
# weak delay cells on them that break the slew limit under the shift mode's 10 fF (run 09).
set_load 10 [all_outputs]
