# Sign-off configuration of the partition
include = "signoff/cab_part.limits.toml"
design = "designs/cab_part.json"

[files]
synth = "build/cab_part/synth.v"
def = "build/cab_part/final.def"
gds = "build/cab_part/final.gds"

# Modes
# Every mode is timed at the slow and fast corners, and func also at the
# typical one, which clock slew and power read.
[[mode]]
name = "func"
sdc = ["constraints/cab_part.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/cab_part.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "capture"
sdc = ["constraints/cab_part.sdc"]
corners = ["SS", "FF"]

# Port budgets
# Each port meets a spine register of the top one stage away, and 40% of
# the period is left outside for it (the constraints derive the figure).
# A BUFx4 stands for the top's spine buffer, and 6 fF for a spine register's
# input with about 25 um of wire, since the top buffers longer spine nets.
[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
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
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# SRAMs of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv"]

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
files = ["tb/cab_part_tb.sv"]
plusargs = ["+test=latency", "+test=forward", "+test=large", "+test=reset +seed=1", "+test=random +seed=1", "+test=random +seed=2"]

# Power
# The kit's SRAM views carry no power, so each gets the figure of the
# specification's power budget. The partition is fed over its M6 pins.
[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x128 = 2.0
