# Bank partition sign-off, release 1.3: a new run of the partition on the patched RTL
include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank_eco.json"

[vars]
release = "build/l1d_bank/results/asap7/l1d_bank/base"
results = "build/l1d_bank/results/asap7/l1d_bank/r13"

[files]
synth = "build/eco/l1d_bank/synth/l1d_bank.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The new run keeps release 1.2's ports, pin shapes and order, and outline, so that the top
# takes the partition in the same place.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.3 lays out the partition anew on the patched RTL; its outline and pins stay those of release 1.2 (specification, section Engineering changes)."

[[mode]]
name = "func"
sdc = ["constraints/l1d_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank.shift.sdc"]

# Port budgets: the partition's own, derived from the spine transport in the func SDC
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Memory macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

# Scan chains are stitched in layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement, and the RTL ties scan_out low."

# Power of the top's workload run, seen at u_bank0; the macro powers come from the limits
[power]
workload = "test=workload"
