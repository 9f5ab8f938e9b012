# Top sign-off of the layout ECO of E2 on release 1.2's routed top, with the partition's layout
# ECO of E1 (make eco-top-final and make eco-final; specification, section Engineering changes).
# The top's fixes E3 and E4 are not in this ECO: its reference is the RTL patched with E1 and E2.
include = "signoff/l1d.limits.toml"
design = "designs/l1d_layout_eco.json"
# The top's drc takes hours on 240 windows: every tool's time-out is tripled
patience = 3

[vars]
results = "build/eco/l1d_layout_eco/results/asap7/l1d/base"
release = "build/l1d/results/asap7/l1d/base"
bank_views = "build/eco/l1d_bank/abstract_layout"
bank_results = "build/l1d_bank/results/asap7/l1d_bank/eco"
bank_lib_slow = "build/eco/l1d_bank/abstract_layout/l1d_bank_SS.lib"
bank_lib_typical = "build/eco/l1d_bank/abstract_layout/l1d_bank_TT.lib"
bank_lib_fast = "build/eco/l1d_bank/abstract_layout/l1d_bank_FF.lib"

[files]
synth = "build/eco_e12/l1d/synth/l1d.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The ECO starts from release 1.2's routed top as make rebuilds it, and keeps its ports, pins,
# pin order, outline, every start cell's place and the clock tree. The cells that the patched
# netlist no longer has are removed, and only they (and any start cell resized) are excepted.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "E2 is an all-layer ECO on release 1.2's routed top: the patch's cells go into free sites and no start cell moves; the excepted cells are those that the patched netlist no longer has, which the ECO removes (specification, section Engineering changes)."
# BEGIN except, written by scripts/eco_frozen_except.py from the patch's report; do not edit
except = [
    "_36195_",
    "_36345_",
    "_36353_",
    "_36354_",
    "_36370_",
    "_36371_",
    "_36372_",
    "_36381_",
    "_49807_",
]
# END except

# The ECO's own targets (specification, section Engineering changes)
[[goal]]
figure = "setup_slack_ns"
min = 0.0049

[[goal]]
figure = "hold_slack_ns"
min = 0.0018

[[goal]]
figure = "cells_moved"
max = 0

# Taking E2 out of its patch must fail the bench
[[fault]]
patch = "tests/faults/e2_removed.patch"
build = "make eco12-src"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/l1d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d.shift.sdc"]

# Memory macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Bank partition, hardened
[[macro]]
name = "l1d_bank"
lef = "$bank_views/l1d_bank.lef"
gds = "$bank_results/6_final.gds"
lib = { slow = "$bank_lib_slow", typical = "$bank_lib_typical", fast = "$bank_lib_fast" }
report = "build/signoff/l1d_bank_layout_eco/report.json"

# Scan chains are stitched in layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement. Functional comparisons hold scan_en and test_mode low."

# Bump feed points. The chip's bumps give each rail a 16 um pad every 40 um in x and y: VDD
# pads are centred at x = 31 + 40i um, y = 25 + 40j um, and VSS pads at x = 27 + 40i um,
# y = 5 + 40j um, so that each rail has a column of pads over the fill buffer's east macros
# and four rows over the strip. A pad lands on every M9 strap of its rail under it (VDD straps
# are centred at x = 6.2 + 8k um and VSS straps at x = 2.2 + 8k um, 1.6 um wide), so each pad
# is given as points on the east edge of each such strap, 6 um apart along it. Single points at
# the pads' centres read 6.3% on VDD once the partitions drew their own power (run 14). The
# lists were written by this loop, with (x0, y0, s0) = (31, 25, 6.2) for VDD and (27, 5, 2.2)
# for VSS:
#   for each pad centre (x0 + 40 i, y0 + 40 j) inside the strip, for each strap centre c = s0 + 8 k
#   with |c - x| <= 7.25 um, the points (c + 0.8, y - 6), (c + 0.8, y), (c + 0.8, y + 6), y held
#   on the straps (VDD's run from y = 4.94 to 142.54 um, VSS's from 0.94 to 146.54 um): VDD
#   within 6 to 141.5 um and VSS within 2 to 145.5 um, a point met twice given once
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 31.0, 19.0], ["M9", 31.0, 25.0], ["M9", 31.0, 31.0], ["M9", 39.0, 19.0], ["M9", 39.0, 25.0], ["M9", 39.0, 31.0],
    ["M9", 31.0, 59.0], ["M9", 31.0, 65.0], ["M9", 31.0, 71.0], ["M9", 39.0, 59.0], ["M9", 39.0, 65.0], ["M9", 39.0, 71.0],
    ["M9", 31.0, 99.0], ["M9", 31.0, 105.0], ["M9", 31.0, 111.0], ["M9", 39.0, 99.0], ["M9", 39.0, 105.0], ["M9", 39.0, 111.0],
    ["M9", 31.0, 139.0], ["M9", 31.0, 141.5], ["M9", 39.0, 139.0], ["M9", 39.0, 141.5], ["M9", 71.0, 19.0], ["M9", 71.0, 25.0],
    ["M9", 71.0, 31.0], ["M9", 79.0, 19.0], ["M9", 79.0, 25.0], ["M9", 79.0, 31.0], ["M9", 71.0, 59.0], ["M9", 71.0, 65.0],
    ["M9", 71.0, 71.0], ["M9", 79.0, 59.0], ["M9", 79.0, 65.0], ["M9", 79.0, 71.0], ["M9", 71.0, 99.0], ["M9", 71.0, 105.0],
    ["M9", 71.0, 111.0], ["M9", 79.0, 99.0], ["M9", 79.0, 105.0], ["M9", 79.0, 111.0], ["M9", 71.0, 139.0], ["M9", 71.0, 141.5],
    ["M9", 79.0, 139.0], ["M9", 79.0, 141.5], ["M9", 111.0, 19.0], ["M9", 111.0, 25.0], ["M9", 111.0, 31.0], ["M9", 119.0, 19.0],
    ["M9", 119.0, 25.0], ["M9", 119.0, 31.0], ["M9", 111.0, 59.0], ["M9", 111.0, 65.0], ["M9", 111.0, 71.0], ["M9", 119.0, 59.0],
    ["M9", 119.0, 65.0], ["M9", 119.0, 71.0], ["M9", 111.0, 99.0], ["M9", 111.0, 105.0], ["M9", 111.0, 111.0], ["M9", 119.0, 99.0],
    ["M9", 119.0, 105.0], ["M9", 119.0, 111.0], ["M9", 111.0, 139.0], ["M9", 111.0, 141.5], ["M9", 119.0, 139.0], ["M9", 119.0, 141.5],
    ["M9", 151.0, 19.0], ["M9", 151.0, 25.0], ["M9", 151.0, 31.0], ["M9", 159.0, 19.0], ["M9", 159.0, 25.0], ["M9", 159.0, 31.0],
    ["M9", 151.0, 59.0], ["M9", 151.0, 65.0], ["M9", 151.0, 71.0], ["M9", 159.0, 59.0], ["M9", 159.0, 65.0], ["M9", 159.0, 71.0],
    ["M9", 151.0, 99.0], ["M9", 151.0, 105.0], ["M9", 151.0, 111.0], ["M9", 159.0, 99.0], ["M9", 159.0, 105.0], ["M9", 159.0, 111.0],
    ["M9", 151.0, 139.0], ["M9", 151.0, 141.5], ["M9", 159.0, 139.0], ["M9", 159.0, 141.5], ["M9", 191.0, 19.0], ["M9", 191.0, 25.0],
    ["M9", 191.0, 31.0], ["M9", 199.0, 19.0], ["M9", 199.0, 25.0], ["M9", 199.0, 31.0], ["M9", 191.0, 59.0], ["M9", 191.0, 65.0],
    ["M9", 191.0, 71.0], ["M9", 199.0, 59.0], ["M9", 199.0, 65.0], ["M9", 199.0, 71.0], ["M9", 191.0, 99.0], ["M9", 191.0, 105.0],
    ["M9", 191.0, 111.0], ["M9", 199.0, 99.0], ["M9", 199.0, 105.0], ["M9", 199.0, 111.0], ["M9", 191.0, 139.0], ["M9", 191.0, 141.5],
    ["M9", 199.0, 139.0], ["M9", 199.0, 141.5], ["M9", 231.0, 19.0], ["M9", 231.0, 25.0], ["M9", 231.0, 31.0], ["M9", 239.0, 19.0],
    ["M9", 239.0, 25.0], ["M9", 239.0, 31.0], ["M9", 231.0, 59.0], ["M9", 231.0, 65.0], ["M9", 231.0, 71.0], ["M9", 239.0, 59.0],
    ["M9", 239.0, 65.0], ["M9", 239.0, 71.0], ["M9", 231.0, 99.0], ["M9", 231.0, 105.0], ["M9", 231.0, 111.0], ["M9", 239.0, 99.0],
    ["M9", 239.0, 105.0], ["M9", 239.0, 111.0], ["M9", 231.0, 139.0], ["M9", 231.0, 141.5], ["M9", 239.0, 139.0], ["M9", 239.0, 141.5],
    ["M9", 271.0, 19.0], ["M9", 271.0, 25.0], ["M9", 271.0, 31.0], ["M9", 279.0, 19.0], ["M9", 279.0, 25.0], ["M9", 279.0, 31.0],
    ["M9", 271.0, 59.0], ["M9", 271.0, 65.0], ["M9", 271.0, 71.0], ["M9", 279.0, 59.0], ["M9", 279.0, 65.0], ["M9", 279.0, 71.0],
    ["M9", 271.0, 99.0], ["M9", 271.0, 105.0], ["M9", 271.0, 111.0], ["M9", 279.0, 99.0], ["M9", 279.0, 105.0], ["M9", 279.0, 111.0],
    ["M9", 271.0, 139.0], ["M9", 271.0, 141.5], ["M9", 279.0, 139.0], ["M9", 279.0, 141.5], ["M9", 311.0, 19.0], ["M9", 311.0, 25.0],
    ["M9", 311.0, 31.0], ["M9", 319.0, 19.0], ["M9", 319.0, 25.0], ["M9", 319.0, 31.0], ["M9", 311.0, 59.0], ["M9", 311.0, 65.0],
    ["M9", 311.0, 71.0], ["M9", 319.0, 59.0], ["M9", 319.0, 65.0], ["M9", 319.0, 71.0], ["M9", 311.0, 99.0], ["M9", 311.0, 105.0],
    ["M9", 311.0, 111.0], ["M9", 319.0, 99.0], ["M9", 319.0, 105.0], ["M9", 319.0, 111.0], ["M9", 311.0, 139.0], ["M9", 311.0, 141.5],
    ["M9", 319.0, 139.0], ["M9", 319.0, 141.5], ["M9", 351.0, 19.0], ["M9", 351.0, 25.0], ["M9", 351.0, 31.0], ["M9", 359.0, 19.0],
    ["M9", 359.0, 25.0], ["M9", 359.0, 31.0], ["M9", 351.0, 59.0], ["M9", 351.0, 65.0], ["M9", 351.0, 71.0], ["M9", 359.0, 59.0],
    ["M9", 359.0, 65.0], ["M9", 359.0, 71.0], ["M9", 351.0, 99.0], ["M9", 351.0, 105.0], ["M9", 351.0, 111.0], ["M9", 359.0, 99.0],
    ["M9", 359.0, 105.0], ["M9", 359.0, 111.0], ["M9", 351.0, 139.0], ["M9", 351.0, 141.5], ["M9", 359.0, 139.0], ["M9", 359.0, 141.5],
    ["M9", 391.0, 19.0], ["M9", 391.0, 25.0], ["M9", 391.0, 31.0], ["M9", 399.0, 19.0], ["M9", 399.0, 25.0], ["M9", 399.0, 31.0],
    ["M9", 391.0, 59.0], ["M9", 391.0, 65.0], ["M9", 391.0, 71.0], ["M9", 399.0, 59.0], ["M9", 399.0, 65.0], ["M9", 399.0, 71.0],
    ["M9", 391.0, 99.0], ["M9", 391.0, 105.0], ["M9", 391.0, 111.0], ["M9", 399.0, 99.0], ["M9", 399.0, 105.0], ["M9", 399.0, 111.0],
    ["M9", 391.0, 139.0], ["M9", 391.0, 141.5], ["M9", 399.0, 139.0], ["M9", 399.0, 141.5], ["M9", 431.0, 19.0], ["M9", 431.0, 25.0],
    ["M9", 431.0, 31.0], ["M9", 439.0, 19.0], ["M9", 439.0, 25.0], ["M9", 439.0, 31.0], ["M9", 431.0, 59.0], ["M9", 431.0, 65.0],
    ["M9", 431.0, 71.0], ["M9", 439.0, 59.0], ["M9", 439.0, 65.0], ["M9", 439.0, 71.0], ["M9", 431.0, 99.0], ["M9", 431.0, 105.0],
    ["M9", 431.0, 111.0], ["M9", 439.0, 99.0], ["M9", 439.0, 105.0], ["M9", 439.0, 111.0], ["M9", 431.0, 139.0], ["M9", 431.0, 141.5],
    ["M9", 439.0, 139.0], ["M9", 439.0, 141.5], ["M9", 471.0, 19.0], ["M9", 471.0, 25.0], ["M9", 471.0, 31.0], ["M9", 479.0, 19.0],
    ["M9", 479.0, 25.0], ["M9", 479.0, 31.0], ["M9", 471.0, 59.0], ["M9", 471.0, 65.0], ["M9", 471.0, 71.0], ["M9", 479.0, 59.0],
    ["M9", 479.0, 65.0], ["M9", 479.0, 71.0], ["M9", 471.0, 99.0], ["M9", 471.0, 105.0], ["M9", 471.0, 111.0], ["M9", 479.0, 99.0],
    ["M9", 479.0, 105.0], ["M9", 479.0, 111.0], ["M9", 471.0, 139.0], ["M9", 471.0, 141.5], ["M9", 479.0, 139.0], ["M9", 479.0, 141.5],
    ["M9", 511.0, 19.0], ["M9", 511.0, 25.0], ["M9", 511.0, 31.0], ["M9", 519.0, 19.0], ["M9", 519.0, 25.0], ["M9", 519.0, 31.0],
    ["M9", 511.0, 59.0], ["M9", 511.0, 65.0], ["M9", 511.0, 71.0], ["M9", 519.0, 59.0], ["M9", 519.0, 65.0], ["M9", 519.0, 71.0],
    ["M9", 511.0, 99.0], ["M9", 511.0, 105.0], ["M9", 511.0, 111.0], ["M9", 519.0, 99.0], ["M9", 519.0, 105.0], ["M9", 519.0, 111.0],
    ["M9", 511.0, 139.0], ["M9", 511.0, 141.5], ["M9", 519.0, 139.0], ["M9", 519.0, 141.5], ["M9", 551.0, 19.0], ["M9", 551.0, 25.0],
    ["M9", 551.0, 31.0], ["M9", 559.0, 19.0], ["M9", 559.0, 25.0], ["M9", 559.0, 31.0], ["M9", 551.0, 59.0], ["M9", 551.0, 65.0],
    ["M9", 551.0, 71.0], ["M9", 559.0, 59.0], ["M9", 559.0, 65.0], ["M9", 559.0, 71.0], ["M9", 551.0, 99.0], ["M9", 551.0, 105.0],
    ["M9", 551.0, 111.0], ["M9", 559.0, 99.0], ["M9", 559.0, 105.0], ["M9", 559.0, 111.0], ["M9", 551.0, 139.0], ["M9", 551.0, 141.5],
    ["M9", 559.0, 139.0], ["M9", 559.0, 141.5], ["M9", 591.0, 19.0], ["M9", 591.0, 25.0], ["M9", 591.0, 31.0], ["M9", 599.0, 19.0],
    ["M9", 599.0, 25.0], ["M9", 599.0, 31.0], ["M9", 591.0, 59.0], ["M9", 591.0, 65.0], ["M9", 591.0, 71.0], ["M9", 599.0, 59.0],
    ["M9", 599.0, 65.0], ["M9", 599.0, 71.0], ["M9", 591.0, 99.0], ["M9", 591.0, 105.0], ["M9", 591.0, 111.0], ["M9", 599.0, 99.0],
    ["M9", 599.0, 105.0], ["M9", 599.0, 111.0], ["M9", 591.0, 139.0], ["M9", 591.0, 141.5], ["M9", 599.0, 139.0], ["M9", 599.0, 141.5],
    ["M9", 631.0, 19.0], ["M9", 631.0, 25.0], ["M9", 631.0, 31.0], ["M9", 639.0, 19.0], ["M9", 639.0, 25.0], ["M9", 639.0, 31.0],
    ["M9", 631.0, 59.0], ["M9", 631.0, 65.0], ["M9", 631.0, 71.0], ["M9", 639.0, 59.0], ["M9", 639.0, 65.0], ["M9", 639.0, 71.0],
    ["M9", 631.0, 99.0], ["M9", 631.0, 105.0], ["M9", 631.0, 111.0], ["M9", 639.0, 99.0], ["M9", 639.0, 105.0], ["M9", 639.0, 111.0],
    ["M9", 631.0, 139.0], ["M9", 631.0, 141.5], ["M9", 639.0, 139.0], ["M9", 639.0, 141.5], ["M9", 671.0, 19.0], ["M9", 671.0, 25.0],
    ["M9", 671.0, 31.0], ["M9", 679.0, 19.0], ["M9", 679.0, 25.0], ["M9", 679.0, 31.0], ["M9", 671.0, 59.0], ["M9", 671.0, 65.0],
    ["M9", 671.0, 71.0], ["M9", 679.0, 59.0], ["M9", 679.0, 65.0], ["M9", 679.0, 71.0], ["M9", 671.0, 99.0], ["M9", 671.0, 105.0],
    ["M9", 671.0, 111.0], ["M9", 679.0, 99.0], ["M9", 679.0, 105.0], ["M9", 679.0, 111.0], ["M9", 671.0, 139.0], ["M9", 671.0, 141.5],
    ["M9", 679.0, 139.0], ["M9", 679.0, 141.5], ["M9", 711.0, 19.0], ["M9", 711.0, 25.0], ["M9", 711.0, 31.0], ["M9", 719.0, 19.0],
    ["M9", 719.0, 25.0], ["M9", 719.0, 31.0], ["M9", 711.0, 59.0], ["M9", 711.0, 65.0], ["M9", 711.0, 71.0], ["M9", 719.0, 59.0],
    ["M9", 719.0, 65.0], ["M9", 719.0, 71.0], ["M9", 711.0, 99.0], ["M9", 711.0, 105.0], ["M9", 711.0, 111.0], ["M9", 719.0, 99.0],
    ["M9", 719.0, 105.0], ["M9", 719.0, 111.0], ["M9", 711.0, 139.0], ["M9", 711.0, 141.5], ["M9", 719.0, 139.0], ["M9", 719.0, 141.5],
    ["M9", 751.0, 19.0], ["M9", 751.0, 25.0], ["M9", 751.0, 31.0], ["M9", 759.0, 19.0], ["M9", 759.0, 25.0], ["M9", 759.0, 31.0],
    ["M9", 751.0, 59.0], ["M9", 751.0, 65.0], ["M9", 751.0, 71.0], ["M9", 759.0, 59.0], ["M9", 759.0, 65.0], ["M9", 759.0, 71.0],
    ["M9", 751.0, 99.0], ["M9", 751.0, 105.0], ["M9", 751.0, 111.0], ["M9", 759.0, 99.0], ["M9", 759.0, 105.0], ["M9", 759.0, 111.0],
    ["M9", 751.0, 139.0], ["M9", 751.0, 141.5], ["M9", 759.0, 139.0], ["M9", 759.0, 141.5], ["M9", 791.0, 19.0], ["M9", 791.0, 25.0],
    ["M9", 791.0, 31.0], ["M9", 791.0, 59.0], ["M9", 791.0, 65.0], ["M9", 791.0, 71.0], ["M9", 791.0, 99.0], ["M9", 791.0, 105.0],
    ["M9", 791.0, 111.0], ["M9", 791.0, 139.0], ["M9", 791.0, 141.5],
]
sources.VSS = [
    ["M9", 27.0, 2.0], ["M9", 27.0, 5.0], ["M9", 27.0, 11.0], ["M9", 35.0, 2.0], ["M9", 35.0, 5.0], ["M9", 35.0, 11.0],
    ["M9", 27.0, 39.0], ["M9", 27.0, 45.0], ["M9", 27.0, 51.0], ["M9", 35.0, 39.0], ["M9", 35.0, 45.0], ["M9", 35.0, 51.0],
    ["M9", 27.0, 79.0], ["M9", 27.0, 85.0], ["M9", 27.0, 91.0], ["M9", 35.0, 79.0], ["M9", 35.0, 85.0], ["M9", 35.0, 91.0],
    ["M9", 27.0, 119.0], ["M9", 27.0, 125.0], ["M9", 27.0, 131.0], ["M9", 35.0, 119.0], ["M9", 35.0, 125.0], ["M9", 35.0, 131.0],
    ["M9", 67.0, 2.0], ["M9", 67.0, 5.0], ["M9", 67.0, 11.0], ["M9", 75.0, 2.0], ["M9", 75.0, 5.0], ["M9", 75.0, 11.0],
    ["M9", 67.0, 39.0], ["M9", 67.0, 45.0], ["M9", 67.0, 51.0], ["M9", 75.0, 39.0], ["M9", 75.0, 45.0], ["M9", 75.0, 51.0],
    ["M9", 67.0, 79.0], ["M9", 67.0, 85.0], ["M9", 67.0, 91.0], ["M9", 75.0, 79.0], ["M9", 75.0, 85.0], ["M9", 75.0, 91.0],
    ["M9", 67.0, 119.0], ["M9", 67.0, 125.0], ["M9", 67.0, 131.0], ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
    ["M9", 107.0, 2.0], ["M9", 107.0, 5.0], ["M9", 107.0, 11.0], ["M9", 115.0, 2.0], ["M9", 115.0, 5.0], ["M9", 115.0, 11.0],
    ["M9", 107.0, 39.0], ["M9", 107.0, 45.0], ["M9", 107.0, 51.0], ["M9", 115.0, 39.0], ["M9", 115.0, 45.0], ["M9", 115.0, 51.0],
    ["M9", 107.0, 79.0], ["M9", 107.0, 85.0], ["M9", 107.0, 91.0], ["M9", 115.0, 79.0], ["M9", 115.0, 85.0], ["M9", 115.0, 91.0],
    ["M9", 107.0, 119.0], ["M9", 107.0, 125.0], ["M9", 107.0, 131.0], ["M9", 115.0, 119.0], ["M9", 115.0, 125.0], ["M9", 115.0, 131.0],
    ["M9", 147.0, 2.0], ["M9", 147.0, 5.0], ["M9", 147.0, 11.0], ["M9", 155.0, 2.0], ["M9", 155.0, 5.0], ["M9", 155.0, 11.0],
    ["M9", 147.0, 39.0], ["M9", 147.0, 45.0], ["M9", 147.0, 51.0], ["M9", 155.0, 39.0], ["M9", 155.0, 45.0], ["M9", 155.0, 51.0],
    ["M9", 147.0, 79.0], ["M9", 147.0, 85.0], ["M9", 147.0, 91.0], ["M9", 155.0, 79.0], ["M9", 155.0, 85.0], ["M9", 155.0, 91.0],
    ["M9", 147.0, 119.0], ["M9", 147.0, 125.0], ["M9", 147.0, 131.0], ["M9", 155.0, 119.0], ["M9", 155.0, 125.0], ["M9", 155.0, 131.0],
    ["M9", 187.0, 2.0], ["M9", 187.0, 5.0], ["M9", 187.0, 11.0], ["M9", 195.0, 2.0], ["M9", 195.0, 5.0], ["M9", 195.0, 11.0],
    ["M9", 187.0, 39.0], ["M9", 187.0, 45.0], ["M9", 187.0, 51.0], ["M9", 195.0, 39.0], ["M9", 195.0, 45.0], ["M9", 195.0, 51.0],
    ["M9", 187.0, 79.0], ["M9", 187.0, 85.0], ["M9", 187.0, 91.0], ["M9", 195.0, 79.0], ["M9", 195.0, 85.0], ["M9", 195.0, 91.0],
    ["M9", 187.0, 119.0], ["M9", 187.0, 125.0], ["M9", 187.0, 131.0], ["M9", 195.0, 119.0], ["M9", 195.0, 125.0], ["M9", 195.0, 131.0],
    ["M9", 227.0, 2.0], ["M9", 227.0, 5.0], ["M9", 227.0, 11.0], ["M9", 235.0, 2.0], ["M9", 235.0, 5.0], ["M9", 235.0, 11.0],
    ["M9", 227.0, 39.0], ["M9", 227.0, 45.0], ["M9", 227.0, 51.0], ["M9", 235.0, 39.0], ["M9", 235.0, 45.0], ["M9", 235.0, 51.0],
    ["M9", 227.0, 79.0], ["M9", 227.0, 85.0], ["M9", 227.0, 91.0], ["M9", 235.0, 79.0], ["M9", 235.0, 85.0], ["M9", 235.0, 91.0],
    ["M9", 227.0, 119.0], ["M9", 227.0, 125.0], ["M9", 227.0, 131.0], ["M9", 235.0, 119.0], ["M9", 235.0, 125.0], ["M9", 235.0, 131.0],
    ["M9", 267.0, 2.0], ["M9", 267.0, 5.0], ["M9", 267.0, 11.0], ["M9", 275.0, 2.0], ["M9", 275.0, 5.0], ["M9", 275.0, 11.0],
    ["M9", 267.0, 39.0], ["M9", 267.0, 45.0], ["M9", 267.0, 51.0], ["M9", 275.0, 39.0], ["M9", 275.0, 45.0], ["M9", 275.0, 51.0],
    ["M9", 267.0, 79.0], ["M9", 267.0, 85.0], ["M9", 267.0, 91.0], ["M9", 275.0, 79.0], ["M9", 275.0, 85.0], ["M9", 275.0, 91.0],
    ["M9", 267.0, 119.0], ["M9", 267.0, 125.0], ["M9", 267.0, 131.0], ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0],
    ["M9", 307.0, 2.0], ["M9", 307.0, 5.0], ["M9", 307.0, 11.0], ["M9", 315.0, 2.0], ["M9", 315.0, 5.0], ["M9", 315.0, 11.0],
    ["M9", 307.0, 39.0], ["M9", 307.0, 45.0], ["M9", 307.0, 51.0], ["M9", 315.0, 39.0], ["M9", 315.0, 45.0], ["M9", 315.0, 51.0],
    ["M9", 307.0, 79.0], ["M9", 307.0, 85.0], ["M9", 307.0, 91.0], ["M9", 315.0, 79.0], ["M9", 315.0, 85.0], ["M9", 315.0, 91.0],
    ["M9", 307.0, 119.0], ["M9", 307.0, 125.0], ["M9", 307.0, 131.0], ["M9", 315.0, 119.0], ["M9", 315.0, 125.0], ["M9", 315.0, 131.0],
    ["M9", 347.0, 2.0], ["M9", 347.0, 5.0], ["M9", 347.0, 11.0], ["M9", 355.0, 2.0], ["M9", 355.0, 5.0], ["M9", 355.0, 11.0],
    ["M9", 347.0, 39.0], ["M9", 347.0, 45.0], ["M9", 347.0, 51.0], ["M9", 355.0, 39.0], ["M9", 355.0, 45.0], ["M9", 355.0, 51.0],
    ["M9", 347.0, 79.0], ["M9", 347.0, 85.0], ["M9", 347.0, 91.0], ["M9", 355.0, 79.0], ["M9", 355.0, 85.0], ["M9", 355.0, 91.0],
    ["M9", 347.0, 119.0], ["M9", 347.0, 125.0], ["M9", 347.0, 131.0], ["M9", 355.0, 119.0], ["M9", 355.0, 125.0], ["M9", 355.0, 131.0],
    ["M9", 387.0, 2.0], ["M9", 387.0, 5.0], ["M9", 387.0, 11.0], ["M9", 395.0, 2.0], ["M9", 395.0, 5.0], ["M9", 395.0, 11.0],
    ["M9", 387.0, 39.0], ["M9", 387.0, 45.0], ["M9", 387.0, 51.0], ["M9", 395.0, 39.0], ["M9", 395.0, 45.0], ["M9", 395.0, 51.0],
    ["M9", 387.0, 79.0], ["M9", 387.0, 85.0], ["M9", 387.0, 91.0], ["M9", 395.0, 79.0], ["M9", 395.0, 85.0], ["M9", 395.0, 91.0],
    ["M9", 387.0, 119.0], ["M9", 387.0, 125.0], ["M9", 387.0, 131.0], ["M9", 395.0, 119.0], ["M9", 395.0, 125.0], ["M9", 395.0, 131.0],
    ["M9", 427.0, 2.0], ["M9", 427.0, 5.0], ["M9", 427.0, 11.0], ["M9", 435.0, 2.0], ["M9", 435.0, 5.0], ["M9", 435.0, 11.0],
    ["M9", 427.0, 39.0], ["M9", 427.0, 45.0], ["M9", 427.0, 51.0], ["M9", 435.0, 39.0], ["M9", 435.0, 45.0], ["M9", 435.0, 51.0],
    ["M9", 427.0, 79.0], ["M9", 427.0, 85.0], ["M9", 427.0, 91.0], ["M9", 435.0, 79.0], ["M9", 435.0, 85.0], ["M9", 435.0, 91.0],
    ["M9", 427.0, 119.0], ["M9", 427.0, 125.0], ["M9", 427.0, 131.0], ["M9", 435.0, 119.0], ["M9", 435.0, 125.0], ["M9", 435.0, 131.0],
    ["M9", 467.0, 2.0], ["M9", 467.0, 5.0], ["M9", 467.0, 11.0], ["M9", 475.0, 2.0], ["M9", 475.0, 5.0], ["M9", 475.0, 11.0],
    ["M9", 467.0, 39.0], ["M9", 467.0, 45.0], ["M9", 467.0, 51.0], ["M9", 475.0, 39.0], ["M9", 475.0, 45.0], ["M9", 475.0, 51.0],
    ["M9", 467.0, 79.0], ["M9", 467.0, 85.0], ["M9", 467.0, 91.0], ["M9", 475.0, 79.0], ["M9", 475.0, 85.0], ["M9", 475.0, 91.0],
    ["M9", 467.0, 119.0], ["M9", 467.0, 125.0], ["M9", 467.0, 131.0], ["M9", 475.0, 119.0], ["M9", 475.0, 125.0], ["M9", 475.0, 131.0],
    ["M9", 507.0, 2.0], ["M9", 507.0, 5.0], ["M9", 507.0, 11.0], ["M9", 515.0, 2.0], ["M9", 515.0, 5.0], ["M9", 515.0, 11.0],
    ["M9", 507.0, 39.0], ["M9", 507.0, 45.0], ["M9", 507.0, 51.0], ["M9", 515.0, 39.0], ["M9", 515.0, 45.0], ["M9", 515.0, 51.0],
    ["M9", 507.0, 79.0], ["M9", 507.0, 85.0], ["M9", 507.0, 91.0], ["M9", 515.0, 79.0], ["M9", 515.0, 85.0], ["M9", 515.0, 91.0],
    ["M9", 507.0, 119.0], ["M9", 507.0, 125.0], ["M9", 507.0, 131.0], ["M9", 515.0, 119.0], ["M9", 515.0, 125.0], ["M9", 515.0, 131.0],
    ["M9", 547.0, 2.0], ["M9", 547.0, 5.0], ["M9", 547.0, 11.0], ["M9", 555.0, 2.0], ["M9", 555.0, 5.0], ["M9", 555.0, 11.0],
    ["M9", 547.0, 39.0], ["M9", 547.0, 45.0], ["M9", 547.0, 51.0], ["M9", 555.0, 39.0], ["M9", 555.0, 45.0], ["M9", 555.0, 51.0],
    ["M9", 547.0, 79.0], ["M9", 547.0, 85.0], ["M9", 547.0, 91.0], ["M9", 555.0, 79.0], ["M9", 555.0, 85.0], ["M9", 555.0, 91.0],
    ["M9", 547.0, 119.0], ["M9", 547.0, 125.0], ["M9", 547.0, 131.0], ["M9", 555.0, 119.0], ["M9", 555.0, 125.0], ["M9", 555.0, 131.0],
    ["M9", 587.0, 2.0], ["M9", 587.0, 5.0], ["M9", 587.0, 11.0], ["M9", 595.0, 2.0], ["M9", 595.0, 5.0], ["M9", 595.0, 11.0],
    ["M9", 587.0, 39.0], ["M9", 587.0, 45.0], ["M9", 587.0, 51.0], ["M9", 595.0, 39.0], ["M9", 595.0, 45.0], ["M9", 595.0, 51.0],
    ["M9", 587.0, 79.0], ["M9", 587.0, 85.0], ["M9", 587.0, 91.0], ["M9", 595.0, 79.0], ["M9", 595.0, 85.0], ["M9", 595.0, 91.0],
    ["M9", 587.0, 119.0], ["M9", 587.0, 125.0], ["M9", 587.0, 131.0], ["M9", 595.0, 119.0], ["M9", 595.0, 125.0], ["M9", 595.0, 131.0],
    ["M9", 627.0, 2.0], ["M9", 627.0, 5.0], ["M9", 627.0, 11.0], ["M9", 635.0, 2.0], ["M9", 635.0, 5.0], ["M9", 635.0, 11.0],
    ["M9", 627.0, 39.0], ["M9", 627.0, 45.0], ["M9", 627.0, 51.0], ["M9", 635.0, 39.0], ["M9", 635.0, 45.0], ["M9", 635.0, 51.0],
    ["M9", 627.0, 79.0], ["M9", 627.0, 85.0], ["M9", 627.0, 91.0], ["M9", 635.0, 79.0], ["M9", 635.0, 85.0], ["M9", 635.0, 91.0],
    ["M9", 627.0, 119.0], ["M9", 627.0, 125.0], ["M9", 627.0, 131.0], ["M9", 635.0, 119.0], ["M9", 635.0, 125.0], ["M9", 635.0, 131.0],
    ["M9", 667.0, 2.0], ["M9", 667.0, 5.0], ["M9", 667.0, 11.0], ["M9", 675.0, 2.0], ["M9", 675.0, 5.0], ["M9", 675.0, 11.0],
    ["M9", 667.0, 39.0], ["M9", 667.0, 45.0], ["M9", 667.0, 51.0], ["M9", 675.0, 39.0], ["M9", 675.0, 45.0], ["M9", 675.0, 51.0],
    ["M9", 667.0, 79.0], ["M9", 667.0, 85.0], ["M9", 667.0, 91.0], ["M9", 675.0, 79.0], ["M9", 675.0, 85.0], ["M9", 675.0, 91.0],
    ["M9", 667.0, 119.0], ["M9", 667.0, 125.0], ["M9", 667.0, 131.0], ["M9", 675.0, 119.0], ["M9", 675.0, 125.0], ["M9", 675.0, 131.0],
    ["M9", 707.0, 2.0], ["M9", 707.0, 5.0], ["M9", 707.0, 11.0], ["M9", 715.0, 2.0], ["M9", 715.0, 5.0], ["M9", 715.0, 11.0],
    ["M9", 707.0, 39.0], ["M9", 707.0, 45.0], ["M9", 707.0, 51.0], ["M9", 715.0, 39.0], ["M9", 715.0, 45.0], ["M9", 715.0, 51.0],
    ["M9", 707.0, 79.0], ["M9", 707.0, 85.0], ["M9", 707.0, 91.0], ["M9", 715.0, 79.0], ["M9", 715.0, 85.0], ["M9", 715.0, 91.0],
    ["M9", 707.0, 119.0], ["M9", 707.0, 125.0], ["M9", 707.0, 131.0], ["M9", 715.0, 119.0], ["M9", 715.0, 125.0], ["M9", 715.0, 131.0],
    ["M9", 747.0, 2.0], ["M9", 747.0, 5.0], ["M9", 747.0, 11.0], ["M9", 755.0, 2.0], ["M9", 755.0, 5.0], ["M9", 755.0, 11.0],
    ["M9", 747.0, 39.0], ["M9", 747.0, 45.0], ["M9", 747.0, 51.0], ["M9", 755.0, 39.0], ["M9", 755.0, 45.0], ["M9", 755.0, 51.0],
    ["M9", 747.0, 79.0], ["M9", 747.0, 85.0], ["M9", 747.0, 91.0], ["M9", 755.0, 79.0], ["M9", 755.0, 85.0], ["M9", 755.0, 91.0],
    ["M9", 747.0, 119.0], ["M9", 747.0, 125.0], ["M9", 747.0, 131.0], ["M9", 755.0, 119.0], ["M9", 755.0, 125.0], ["M9", 755.0, 131.0],
    ["M9", 787.0, 2.0], ["M9", 787.0, 5.0], ["M9", 787.0, 11.0], ["M9", 795.0, 2.0], ["M9", 795.0, 5.0], ["M9", 795.0, 11.0],
    ["M9", 787.0, 39.0], ["M9", 787.0, 45.0], ["M9", 787.0, 51.0], ["M9", 795.0, 39.0], ["M9", 795.0, 45.0], ["M9", 795.0, 51.0],
    ["M9", 787.0, 79.0], ["M9", 787.0, 85.0], ["M9", 787.0, 91.0], ["M9", 795.0, 79.0], ["M9", 795.0, 85.0], ["M9", 795.0, 91.0],
    ["M9", 787.0, 119.0], ["M9", 787.0, 125.0], ["M9", 787.0, 131.0], ["M9", 795.0, 119.0], ["M9", 795.0, 125.0], ["M9", 795.0, 131.0],
]

# Address bits that the cache does not read
[[allow]]
what = "unread_input"
names = ["req0_vaddr[2]", "req0_vaddr[3]", "req0_vaddr[4]",
         "req1_vaddr[0]", "req1_vaddr[1]", "req1_vaddr[2]", "req1_vaddr[3]", "req1_vaddr[4]",
         "req2_vaddr[0]", "req2_vaddr[1]", "req2_vaddr[2]", "req2_vaddr[3]", "req2_vaddr[4]",
         "req3_vaddr[0]", "req3_vaddr[1]", "req3_vaddr[2]", "req3_vaddr[3]", "req3_vaddr[4]"]
reason = "Bits 4 to 0 of a request address are the byte within the 32-byte sector, which the cache moves whole. Port 0 alone reads bits 1 and 0, as the command of a control packet; a control packet on ports 1 to 3 is refused without reading them."

# Coverage exclusions
[[coverage.exclude]]
module = "l1d_context"
text = ["default: begin"]
reason = "The state register of the recycle and invalidate sequencer is 2 bits wide and holds one of three codes (idle, drain, sweep). Reset loads idle and every transition goes to one of the three, so no input sequence reaches the fourth code that the default arm handles."
