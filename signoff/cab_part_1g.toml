# Sign-off configuration of the partition, 1 GHz grade
# The grade's sources are the copy that make patches under
# build/grade_1g/src.
include = "signoff/cab_part_1g.limits.toml"
design = "$grade_source/designs/cab_part.json"

[vars]
grade_source = "build/grade_1g/src"

[files]
synth = "build/cab_part_1g/synth.v"
def = "build/cab_part_1g/final.def"
gds = "build/cab_part_1g/final.gds"

# Modes
# Every mode is timed at the slow and fast corners, and func also at the
# typical one, which clock slew and power read. The constraints take the
# grade's core period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/cab_part.sdc"]
corners = ["SS", "TT", "FF"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/cab_part.sdc"]
corners = ["SS", "FF"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc = ["constraints/cab_part.sdc"]
corners = ["SS", "FF"]
vars = { CORE_PERIOD_PS = "1000" }

# Port budgets
# Each port meets a spine register of the top one stage away, and 40% of
# the period is left outside for it (the constraints derive the figure).
# A BUFx4 stands for the top's spine buffer, and 6 fF for a spine register's
# input with about 25 um of wire, since the top buffers longer spine nets.
[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# In shift the ports meet the top's group clock 2 ns away from the
# partition's own edge, at 10 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.8]
output_ns = [0.0, 8.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Tree SRAMs
# The kit's models OR each write into the word, and the 64x256 ships none.
[[macro]]
name = "fakeram7_64x256"
model = ["$grade_source/sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$grade_source/sim/macros/fakeram_256x128.sv"]

# SRAMs of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_2048x39"
model = ["$grade_source/sim/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["$grade_source/sim/macros/fakeram_32x46.sv"]

# Scan, stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched to the channel ports during layout"

# Partition bench at its own ports, for what the top cannot see: data held
# while res_valid is low, credits around reset, every used row cleared
[[extra_bench]]
top = "cab_part_tb"
files = ["$grade_source/tb/cab_part_tb.sv"]
plusargs = ["+test=latency +period_ns=1.0", "+test=forward +period_ns=1.0", "+test=large +period_ns=1.0", "+test=reset +seed=1 +period_ns=1.0", "+test=random +seed=1 +period_ns=1.0", "+test=random +seed=2 +period_ns=1.0"]

# Power
# The kit's SRAM views carry no power, so each gets the figure of the
# specification's power budget, scaled from 850 MHz to the grade's clock.
# The partition is fed over its M6 pins.
[power]
macro_mw.fakeram7_64x256 = 2.35
macro_mw.fakeram_256x128 = 2.35
