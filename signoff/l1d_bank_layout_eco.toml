# Bank partition sign-off of the layout ECO of E1 on release 1.2's routed partition (make
# eco-bank-netlist and make eco-bank-final, run 28; specification, section Engineering changes)
include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank_eco.json"

[vars]
release = "build/l1d_bank/results/asap7/l1d_bank/base"
results = "build/l1d_bank/results/asap7/l1d_bank/eco"

[files]
synth = "build/eco/l1d_bank/synth/l1d_bank.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The ECO starts from release 1.2's routed partition as make rebuilds it, and keeps its ports,
# pins, pin order, outline, every start cell's place and the clock tree. The cells that the
# patched netlist no longer has are removed, and only they are excepted; start cells whose
# threshold the ECO swapped in place keep their places and are no exception.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "E1 is an all-layer ECO on release 1.2's routed partition: the patch's cells go into free sites and no start cell moves; the excepted cells are those that the patched netlist no longer has, which the ECO removes (specification, section Engineering changes)."
# BEGIN except, written by scripts/eco_frozen_except.py from the patch's report; do not edit
except = [
    "_18067_",
    "_18068_",
    "_18069_",
    "_18073_",
    "_18096_",
    "_18097_",
    "_18098_",
    "_19705_",
    "_19708_",
    "_19710_",
    "_19754_",
    "_19756_",
    "_19804_",
    "_19807_",
    "_19808_",
    "_19810_",
    "_19813_",
    "_19815_",
    "_19816_",
    "_19818_",
    "_19819_",
    "_19821_",
    "_19822_",
    "_19823_",
    "_19826_",
    "_19855_",
    "_19857_",
    "_19867_",
    "_19904_",
    "_19905_",
    "_19906_",
    "_19919_",
    "_19920_",
    "_19965_",
    "_20067_",
    "_20083_",
    "_20085_",
    "_20086_",
    "_20087_",
    "_20088_",
    "_20089_",
    "_20090_",
    "_20091_",
    "_20092_",
    "_20093_",
    "_20094_",
    "_20095_",
    "_20096_",
    "_20097_",
    "_20098_",
    "_20117_",
    "_20118_",
    "_20119_",
    "_20126_",
    "_20127_",
    "_20128_",
    "_20159_",
    "_20165_",
    "_20167_",
    "_20202_",
    "_20208_",
    "_20209_",
    "_20239_",
    "_20248_",
    "_20250_",
    "_20252_",
    "_20254_",
    "_20299_",
    "_20433_",
    "_20438_",
    "_20439_",
    "_20452_",
    "_20455_",
    "_20456_",
    "_20461_",
    "_20463_",
    "_20464_",
    "_20468_",
    "_20471_",
    "_20473_",
    "_20501_",
    "_20510_",
    "_20523_",
    "_20525_",
    "_20537_",
    "_20651_",
    "_21109_",
    "_21112_",
    "_21129_",
    "_21154_",
    "_21156_",
    "_21177_",
    "_21178_",
    "_21203_",
    "_21205_",
    "_21226_",
    "_21227_",
    "_21254_",
    "_21273_",
    "_21275_",
    "_21276_",
    "_21303_",
    "_21327_",
    "_21355_",
    "_21359_",
    "_21361_",
    "_21378_",
    "_21404_",
    "_21408_",
    "_21410_",
    "_21426_",
    "_21450_",
    "_21454_",
    "_21456_",
    "_21473_",
    "_21498_",
    "_21502_",
    "_21504_",
    "_21520_",
    "_21545_",
    "_21549_",
    "_21551_",
    "_21569_",
    "_21598_",
    "_21602_",
    "_21604_",
    "_21618_",
    "_21621_",
    "_21647_",
    "_21649_",
    "_21653_",
    "_21655_",
    "_21668_",
    "_21671_",
    "_21699_",
    "_21719_",
    "_21722_",
    "_21750_",
    "_21771_",
    "_21774_",
    "_21803_",
    "_21807_",
    "_21809_",
    "_21826_",
    "_21827_",
    "_21856_",
    "_21859_",
    "_21861_",
    "_21874_",
    "_21876_",
    "_21877_",
    "_21905_",
    "_21909_",
    "_21911_",
    "_21927_",
    "_21930_",
    "_21957_",
    "_21980_",
    "_22007_",
    "_22027_",
    "_22030_",
    "_22057_",
    "_22075_",
    "_22077_",
    "_22101_",
    "_22118_",
    "_22120_",
    "_22390_",
    "_22408_",
    "_22425_",
    "_22614_",
    "_22635_",
    "_22739_",
    "_22740_",
    "_22741_",
    "rebuffer1800",
    "rebuffer1807",
    "rebuffer1942",
    "rebuffer1943",
]
# END except

# The ECO's own targets (specification, section Engineering changes)
[[goal]]
figure = "setup_slack_ns"
min = 0.044

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "cells_moved"
max = 0

# Taking E1 out of its patch must fail the bench
[[fault]]
patch = "tests/faults/e1_removed.patch"
build = "make eco-src"
fails = "bench"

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
