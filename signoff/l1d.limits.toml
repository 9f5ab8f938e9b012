# Top of the L1 data cache, with the four bank partitions as hardened blocks
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: about 32,000 instances, corrected from the first estimate
# of 16,000 by the synthesis of the frozen RTL (specification, section Size); the ceiling is twice that.
cells = 64000

# Functional clock, 1.05 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, 100 MHz, muxed onto the root
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# L2 port on the east edge, toward the network stop
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Load/store ports and the other pins, against the abutting neighbor
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Every pin in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The top has 2.4% of the 3% static drop, from the bumps to the partition pins; each partition has the other 0.6%.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Fill buffer macro power: each 64x64's Liberty view gives 5.65 mW at 1.05 GHz from its two clock
# pins alone (1.345 pJ on each edge), over the specification's 2 mW at full rate, so nothing is
# added; the partitions count with their own runs' power.

# Peak rate: four 32-byte sectors a cycle is 4,000 a thousand cycles; 3,988 is 134.0 GB/s at 1.05 GHz.
[[goal]]
figure = "bench_peak_sectors_per_kcycle"
min = 3988

# Load hit latency from port register to port register, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# Outline at RTL freeze: the strip of 795.312 x 150 um (5.30:1), four partitions with 8 um channels
[[goal]]
figure = "die_area_um2"
max = 119297
