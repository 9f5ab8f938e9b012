# Bank partition of the L1 data cache: limits from the specification
kind = "block"
kit = "asap7"

# Planned size is about 24,000 instances; the ceiling is twice that.
cells = 48000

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

# Macro power at full rate
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_32x46 = 1.0

# Outline at RTL freeze: 185.328 x 93 um, the partition at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 17236
