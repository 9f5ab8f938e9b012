# Top setup repair after placement

# Repair setup at both corners on the placed wires, then legalize again
# Hold waits for the clock tree. The flow has cleared the repair settings by this stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
