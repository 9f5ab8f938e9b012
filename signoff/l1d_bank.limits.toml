# Bank partition of the L1 data cache: limits from the specification
kind = "block"
kit = "asap7"

# Planned size: about 14,600 instances at queue depth 8, corrected from the first estimate of
# 24,000 by the synthesis of the frozen RTL (specification, section Size); the ceiling is twice that.
cells = 29200

# Functional clock, 1.05 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The partition has 0.6% of the 3% static drop, fed on all its M6 straps; the top has the other 2.4%.
[limits]
ir_drop_pct = 0.6

# Signals on M1 to M6; the grid ends on the M6 straps that are the supply pins.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power at full rate, specification 3 mW per 256x64 and 1 mW per 32x46. Each macro's Liberty
# view gives 2.82 mW at 1.05 GHz from its clock pin alone (1.345 pJ on each edge), and the command
# adds macro_mw to that: 0.2 mW brings a 256x64 to 3 mW before any data pin; a 32x46 is over 1 mW
# from its clock pin alone, so nothing is added.
[power]
macro_mw.fakeram_256x64 = 0.2

# Outline at RTL freeze: 185.328 x 93 um, the partition at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 17236
