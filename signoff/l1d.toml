# Top sign-off
include = "signoff/l1d.limits.toml"
design = "designs/l1d.json"
# The top's drc takes hours on 240 windows: every tool's time-out is tripled
patience = 3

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

# Bump feed points, every 40 um in x and y on each rail's M9 straps, each on the east edge of a
# strap (VDD straps are centred at x = 6.2 + 8k um and VSS straps at x = 2.2 + 8k um, 1.6 um
# wide). The two rails stand 4 um apart in x and 20 um apart in y, so that both have a column
# of feed points over the fill buffer's east macros (VDD at x = 791 um, VSS at x = 787 um),
# which draw some 31 mW at sign-off's macro power; with the VSS column at x = 771 um the drop
# on VSS was 3.15% there (runs/top_11_scan_and_grid.rst). The lists were written by this loop
# over the 795.312 x 150 um strip, VDD with x0 = 31 and y0 = 35, VSS with x0 = 27 and y0 = 15:
#   [["M9", x0 + 40 * i, y0 + 40 * j] for i while x0 + 40 * i < 795.312 for j while y0 + 40 * j < 150]
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 31.0, 35.0], ["M9", 31.0, 75.0], ["M9", 31.0, 115.0],
    ["M9", 71.0, 35.0], ["M9", 71.0, 75.0], ["M9", 71.0, 115.0],
    ["M9", 111.0, 35.0], ["M9", 111.0, 75.0], ["M9", 111.0, 115.0],
    ["M9", 151.0, 35.0], ["M9", 151.0, 75.0], ["M9", 151.0, 115.0],
    ["M9", 191.0, 35.0], ["M9", 191.0, 75.0], ["M9", 191.0, 115.0],
    ["M9", 231.0, 35.0], ["M9", 231.0, 75.0], ["M9", 231.0, 115.0],
    ["M9", 271.0, 35.0], ["M9", 271.0, 75.0], ["M9", 271.0, 115.0],
    ["M9", 311.0, 35.0], ["M9", 311.0, 75.0], ["M9", 311.0, 115.0],
    ["M9", 351.0, 35.0], ["M9", 351.0, 75.0], ["M9", 351.0, 115.0],
    ["M9", 391.0, 35.0], ["M9", 391.0, 75.0], ["M9", 391.0, 115.0],
    ["M9", 431.0, 35.0], ["M9", 431.0, 75.0], ["M9", 431.0, 115.0],
    ["M9", 471.0, 35.0], ["M9", 471.0, 75.0], ["M9", 471.0, 115.0],
    ["M9", 511.0, 35.0], ["M9", 511.0, 75.0], ["M9", 511.0, 115.0],
    ["M9", 551.0, 35.0], ["M9", 551.0, 75.0], ["M9", 551.0, 115.0],
    ["M9", 591.0, 35.0], ["M9", 591.0, 75.0], ["M9", 591.0, 115.0],
    ["M9", 631.0, 35.0], ["M9", 631.0, 75.0], ["M9", 631.0, 115.0],
    ["M9", 671.0, 35.0], ["M9", 671.0, 75.0], ["M9", 671.0, 115.0],
    ["M9", 711.0, 35.0], ["M9", 711.0, 75.0], ["M9", 711.0, 115.0],
    ["M9", 751.0, 35.0], ["M9", 751.0, 75.0], ["M9", 751.0, 115.0],
    ["M9", 791.0, 35.0], ["M9", 791.0, 75.0], ["M9", 791.0, 115.0],
]
sources.VSS = [
    ["M9", 27.0, 15.0], ["M9", 27.0, 55.0], ["M9", 27.0, 95.0], ["M9", 27.0, 135.0],
    ["M9", 67.0, 15.0], ["M9", 67.0, 55.0], ["M9", 67.0, 95.0], ["M9", 67.0, 135.0],
    ["M9", 107.0, 15.0], ["M9", 107.0, 55.0], ["M9", 107.0, 95.0], ["M9", 107.0, 135.0],
    ["M9", 147.0, 15.0], ["M9", 147.0, 55.0], ["M9", 147.0, 95.0], ["M9", 147.0, 135.0],
    ["M9", 187.0, 15.0], ["M9", 187.0, 55.0], ["M9", 187.0, 95.0], ["M9", 187.0, 135.0],
    ["M9", 227.0, 15.0], ["M9", 227.0, 55.0], ["M9", 227.0, 95.0], ["M9", 227.0, 135.0],
    ["M9", 267.0, 15.0], ["M9", 267.0, 55.0], ["M9", 267.0, 95.0], ["M9", 267.0, 135.0],
    ["M9", 307.0, 15.0], ["M9", 307.0, 55.0], ["M9", 307.0, 95.0], ["M9", 307.0, 135.0],
    ["M9", 347.0, 15.0], ["M9", 347.0, 55.0], ["M9", 347.0, 95.0], ["M9", 347.0, 135.0],
    ["M9", 387.0, 15.0], ["M9", 387.0, 55.0], ["M9", 387.0, 95.0], ["M9", 387.0, 135.0],
    ["M9", 427.0, 15.0], ["M9", 427.0, 55.0], ["M9", 427.0, 95.0], ["M9", 427.0, 135.0],
    ["M9", 467.0, 15.0], ["M9", 467.0, 55.0], ["M9", 467.0, 95.0], ["M9", 467.0, 135.0],
    ["M9", 507.0, 15.0], ["M9", 507.0, 55.0], ["M9", 507.0, 95.0], ["M9", 507.0, 135.0],
    ["M9", 547.0, 15.0], ["M9", 547.0, 55.0], ["M9", 547.0, 95.0], ["M9", 547.0, 135.0],
    ["M9", 587.0, 15.0], ["M9", 587.0, 55.0], ["M9", 587.0, 95.0], ["M9", 587.0, 135.0],
    ["M9", 627.0, 15.0], ["M9", 627.0, 55.0], ["M9", 627.0, 95.0], ["M9", 627.0, 135.0],
    ["M9", 667.0, 15.0], ["M9", 667.0, 55.0], ["M9", 667.0, 95.0], ["M9", 667.0, 135.0],
    ["M9", 707.0, 15.0], ["M9", 707.0, 55.0], ["M9", 707.0, 95.0], ["M9", 707.0, 135.0],
    ["M9", 747.0, 15.0], ["M9", 747.0, 55.0], ["M9", 747.0, 95.0], ["M9", 747.0, 135.0],
    ["M9", 787.0, 15.0], ["M9", 787.0, 55.0], ["M9", 787.0, 95.0], ["M9", 787.0, 135.0],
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
