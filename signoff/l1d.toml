# Top sign-off
include = "signoff/l1d.limits.toml"
design = "designs/l1d.json"

[vars]
build = "build/l1d"
results = "build/l1d/results/asap7/l1d/base"
bank = "build/l1d_bank"
bank_lib_slow = "build/l1d_bank/abstract/l1d_bank_SS.lib"
bank_lib_typical = "build/l1d_bank/abstract/l1d_bank_TT.lib"
bank_lib_fast = "build/l1d_bank/abstract/l1d_bank_FF.lib"

[files]
synth = "$build/synth/l1d.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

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
lef = "$bank/abstract/l1d_bank.lef"
gds = "$bank/results/asap7/l1d_bank/base/6_final.gds"
lib = { slow = "$bank_lib_slow", typical = "$bank_lib_typical", fast = "$bank_lib_fast" }
report = "build/signoff/l1d_bank/report.json"

# Scan chains are stitched in layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement. Functional comparisons hold scan_en and test_mode low."

# Bump feed points, every 40 um in x and y on each rail's M9 straps (VDD straps at
# x = 4 + 8k um, VSS at x = 8k um) over the 794 x 150 um strip. The lists were written
# by this loop, with offset 4 for VDD and 24 for VSS:
#   [["M9", offset + 40 * i, 15 + 40 * j] for i in range(20) for j in range(4)]
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 4.0, 15.0], ["M9", 4.0, 55.0], ["M9", 4.0, 95.0], ["M9", 4.0, 135.0],
    ["M9", 44.0, 15.0], ["M9", 44.0, 55.0], ["M9", 44.0, 95.0], ["M9", 44.0, 135.0],
    ["M9", 84.0, 15.0], ["M9", 84.0, 55.0], ["M9", 84.0, 95.0], ["M9", 84.0, 135.0],
    ["M9", 124.0, 15.0], ["M9", 124.0, 55.0], ["M9", 124.0, 95.0], ["M9", 124.0, 135.0],
    ["M9", 164.0, 15.0], ["M9", 164.0, 55.0], ["M9", 164.0, 95.0], ["M9", 164.0, 135.0],
    ["M9", 204.0, 15.0], ["M9", 204.0, 55.0], ["M9", 204.0, 95.0], ["M9", 204.0, 135.0],
    ["M9", 244.0, 15.0], ["M9", 244.0, 55.0], ["M9", 244.0, 95.0], ["M9", 244.0, 135.0],
    ["M9", 284.0, 15.0], ["M9", 284.0, 55.0], ["M9", 284.0, 95.0], ["M9", 284.0, 135.0],
    ["M9", 324.0, 15.0], ["M9", 324.0, 55.0], ["M9", 324.0, 95.0], ["M9", 324.0, 135.0],
    ["M9", 364.0, 15.0], ["M9", 364.0, 55.0], ["M9", 364.0, 95.0], ["M9", 364.0, 135.0],
    ["M9", 404.0, 15.0], ["M9", 404.0, 55.0], ["M9", 404.0, 95.0], ["M9", 404.0, 135.0],
    ["M9", 444.0, 15.0], ["M9", 444.0, 55.0], ["M9", 444.0, 95.0], ["M9", 444.0, 135.0],
    ["M9", 484.0, 15.0], ["M9", 484.0, 55.0], ["M9", 484.0, 95.0], ["M9", 484.0, 135.0],
    ["M9", 524.0, 15.0], ["M9", 524.0, 55.0], ["M9", 524.0, 95.0], ["M9", 524.0, 135.0],
    ["M9", 564.0, 15.0], ["M9", 564.0, 55.0], ["M9", 564.0, 95.0], ["M9", 564.0, 135.0],
    ["M9", 604.0, 15.0], ["M9", 604.0, 55.0], ["M9", 604.0, 95.0], ["M9", 604.0, 135.0],
    ["M9", 644.0, 15.0], ["M9", 644.0, 55.0], ["M9", 644.0, 95.0], ["M9", 644.0, 135.0],
    ["M9", 684.0, 15.0], ["M9", 684.0, 55.0], ["M9", 684.0, 95.0], ["M9", 684.0, 135.0],
    ["M9", 724.0, 15.0], ["M9", 724.0, 55.0], ["M9", 724.0, 95.0], ["M9", 724.0, 135.0],
    ["M9", 764.0, 15.0], ["M9", 764.0, 55.0], ["M9", 764.0, 95.0], ["M9", 764.0, 135.0],
]
sources.VSS = [
    ["M9", 24.0, 15.0], ["M9", 24.0, 55.0], ["M9", 24.0, 95.0], ["M9", 24.0, 135.0],
    ["M9", 64.0, 15.0], ["M9", 64.0, 55.0], ["M9", 64.0, 95.0], ["M9", 64.0, 135.0],
    ["M9", 104.0, 15.0], ["M9", 104.0, 55.0], ["M9", 104.0, 95.0], ["M9", 104.0, 135.0],
    ["M9", 144.0, 15.0], ["M9", 144.0, 55.0], ["M9", 144.0, 95.0], ["M9", 144.0, 135.0],
    ["M9", 184.0, 15.0], ["M9", 184.0, 55.0], ["M9", 184.0, 95.0], ["M9", 184.0, 135.0],
    ["M9", 224.0, 15.0], ["M9", 224.0, 55.0], ["M9", 224.0, 95.0], ["M9", 224.0, 135.0],
    ["M9", 264.0, 15.0], ["M9", 264.0, 55.0], ["M9", 264.0, 95.0], ["M9", 264.0, 135.0],
    ["M9", 304.0, 15.0], ["M9", 304.0, 55.0], ["M9", 304.0, 95.0], ["M9", 304.0, 135.0],
    ["M9", 344.0, 15.0], ["M9", 344.0, 55.0], ["M9", 344.0, 95.0], ["M9", 344.0, 135.0],
    ["M9", 384.0, 15.0], ["M9", 384.0, 55.0], ["M9", 384.0, 95.0], ["M9", 384.0, 135.0],
    ["M9", 424.0, 15.0], ["M9", 424.0, 55.0], ["M9", 424.0, 95.0], ["M9", 424.0, 135.0],
    ["M9", 464.0, 15.0], ["M9", 464.0, 55.0], ["M9", 464.0, 95.0], ["M9", 464.0, 135.0],
    ["M9", 504.0, 15.0], ["M9", 504.0, 55.0], ["M9", 504.0, 95.0], ["M9", 504.0, 135.0],
    ["M9", 544.0, 15.0], ["M9", 544.0, 55.0], ["M9", 544.0, 95.0], ["M9", 544.0, 135.0],
    ["M9", 584.0, 15.0], ["M9", 584.0, 55.0], ["M9", 584.0, 95.0], ["M9", 584.0, 135.0],
    ["M9", 624.0, 15.0], ["M9", 624.0, 55.0], ["M9", 624.0, 95.0], ["M9", 624.0, 135.0],
    ["M9", 664.0, 15.0], ["M9", 664.0, 55.0], ["M9", 664.0, 95.0], ["M9", 664.0, 135.0],
    ["M9", 704.0, 15.0], ["M9", 704.0, 55.0], ["M9", 704.0, 95.0], ["M9", 704.0, 135.0],
    ["M9", 744.0, 15.0], ["M9", 744.0, 55.0], ["M9", 744.0, 95.0], ["M9", 744.0, 135.0],
    ["M9", 784.0, 15.0], ["M9", 784.0, 55.0], ["M9", 784.0, 95.0], ["M9", 784.0, 135.0],
]
