# Sign-off configuration of the top
include = "signoff/cab_top.limits.toml"
design = "design.json"

# The top holds four copies of the partition and 14,000 cells of its own
patience = 3

# Partition views, which -D can point at another build of the partition
[vars]
part_views = "build/cab_part/views"

[files]
synth = "build/cab_top/synth.v"
def = "build/cab_top/final.def"
gds = "build/cab_top/final.gds"

# Modes
# Every mode is timed at the slow and fast corners, and func also at the
# typical one, which clock slew and power read.
[[mode]]
name = "func"
sdc = ["constraints/cab_top.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/cab_top.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "capture"
sdc = ["constraints/cab_top.sdc"]
corners = ["SS", "FF"]

# Port drivers and loads
# A BUFx4 stands for the neighbouring block's output stage, and 10 fF for
# its input gate with about 50 um of wire to the block edge.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Test-mode budgets
# The tester drives and reads the scan pins, and in test modes the register
# port, on the core pin's clock with 40% of its period outside. That is
# 0.47 ns at speed and 0.8 ns on the 2 ns test clock. Order events and
# messages keep their functional budgets in shift.
# The tester strobes scan_out only in shift. At speed the pins need only
# settle within the core cycle, with 100 ps kept for the pad.
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "reg_*"
modes = ["capture"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "msg_*"
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# Kit SRAMs
# The kit's models OR each write into the word, and the 64x256 ships none.
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# Partition, hardened once and placed four times
[[macro]]
name = "cab_part"
lef = "$part_views/cab_part.lef"
gds = "build/cab_part/final.gds"
lib = { slow = "$part_views/cab_part_SS.lib", typical = "$part_views/cab_part_TT.lib", fast = "$part_views/cab_part_FF.lib" }

# Resets
# Both reset pins are asynchronous and each reaches only its two-flop
# synchronizer. In shift the synchronizer flops are scan cells on a chain,
# and the tester holds both resets inactive through a load.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func", "capture"]
reason = "asynchronous reset pins, synchronized in u_reset_sync and u_rreset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "held inactive by the tester while the chains shift"

# Register bridge
# Request and acknowledge levels each cross through a two-flop synchronizer.
# The request fields are loaded with the request level and held until it
# falls, and the core reads them only while its synchronized copy is high.
# The read data is loaded with the acknowledge level and held, and the port
# side takes it only on its synchronized acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/req_level*", "u_reg_core/ack_level*"]
modes = ["func"]
reason = "four-phase request and acknowledge levels between rclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/req_we*", "u_reg_port/req_addr*", "u_reg_port/req_wdata*", "u_reg_core/ack_rdata*"]
modes = ["func"]
reason = "held while the request or acknowledge level is high, and read only behind its synchronized copy"

# Reserved event bits
[[allow]]
what = "unread_input"
names = ["evt_data[0]", "evt_data[1]", "evt_data[2]", "evt_data[3]", "evt_data[4]", "evt_data[5]", "evt_data[6]", "evt_data[7]", "evt_data[8]", "evt_data[9]", "evt_data[10]"]
reason = "bits 10 to 0 of an order event are reserved and ignored by the event format"

# Scan, stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched to the channel ports during layout"

# Power
# The kit's SRAM views carry no power, so each gets the figure of the
# specification's power budget. The partitions take their own run's power.
# The grid is fed from the 50 um bump array, alternating VDD and VSS. The
# points below were written by scripts/bump_sources.py from the routed top.
[power]
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeram_32x46 = 0.5
sources.VDD = [["M9", 26.680, 19.080], ["M9", 26.680, 25.080], ["M9", 26.680, 31.080], ["M9", 26.680, 119.080], ["M9", 26.680, 125.080], ["M9", 26.680, 131.080], ["M9", 26.680, 219.080], ["M9", 26.680, 225.080], ["M9", 76.680, 69.080], ["M9", 76.680, 75.080], ["M9", 76.680, 81.080], ["M9", 76.680, 169.080], ["M9", 76.680, 175.080], ["M9", 76.680, 181.080], ["M9", 126.680, 19.080], ["M9", 126.680, 25.080], ["M9", 126.680, 31.080], ["M9", 126.680, 119.080], ["M9", 126.680, 125.080], ["M9", 126.680, 131.080], ["M9", 126.680, 219.080], ["M9", 126.680, 225.080], ["M9", 176.680, 69.080], ["M9", 176.680, 75.080], ["M9", 176.680, 81.080], ["M9", 176.680, 169.080], ["M9", 176.680, 175.080], ["M9", 176.680, 181.080], ["M9", 226.680, 19.080], ["M9", 226.680, 25.080], ["M9", 226.680, 31.080], ["M9", 226.680, 119.080], ["M9", 226.680, 125.080], ["M9", 226.680, 131.080], ["M9", 226.680, 219.080], ["M9", 226.680, 225.080], ["M9", 276.680, 69.080], ["M9", 276.680, 75.080], ["M9", 276.680, 81.080], ["M9", 276.680, 169.080], ["M9", 276.680, 175.080], ["M9", 276.680, 181.080], ["M9", 326.680, 19.080], ["M9", 326.680, 25.080], ["M9", 326.680, 31.080], ["M9", 326.680, 119.080], ["M9", 326.680, 125.080], ["M9", 326.680, 131.080], ["M9", 326.680, 219.080], ["M9", 326.680, 225.080], ["M9", 376.680, 69.080], ["M9", 376.680, 75.080], ["M9", 376.680, 81.080], ["M9", 376.680, 169.080], ["M9", 376.680, 175.080], ["M9", 376.680, 181.080], ["M9", 426.680, 19.080], ["M9", 426.680, 25.080], ["M9", 426.680, 31.080], ["M9", 426.680, 119.080], ["M9", 426.680, 125.080], ["M9", 426.680, 131.080], ["M9", 426.680, 219.080], ["M9", 426.680, 225.080]]
sources.VSS = [["M9", 23.480, 69.080], ["M9", 23.480, 75.080], ["M9", 23.480, 81.080], ["M9", 23.480, 169.080], ["M9", 23.480, 175.080], ["M9", 23.480, 181.080], ["M9", 73.480, 19.080], ["M9", 73.480, 25.080], ["M9", 73.480, 31.080], ["M9", 73.480, 119.080], ["M9", 73.480, 125.080], ["M9", 73.480, 131.080], ["M9", 73.480, 219.080], ["M9", 73.480, 225.080], ["M9", 123.480, 69.080], ["M9", 123.480, 75.080], ["M9", 123.480, 81.080], ["M9", 123.480, 169.080], ["M9", 123.480, 175.080], ["M9", 123.480, 181.080], ["M9", 173.480, 19.080], ["M9", 173.480, 25.080], ["M9", 173.480, 31.080], ["M9", 173.480, 119.080], ["M9", 173.480, 125.080], ["M9", 173.480, 131.080], ["M9", 173.480, 219.080], ["M9", 173.480, 225.080], ["M9", 223.480, 69.080], ["M9", 223.480, 75.080], ["M9", 223.480, 81.080], ["M9", 223.480, 169.080], ["M9", 223.480, 175.080], ["M9", 223.480, 181.080], ["M9", 273.480, 19.080], ["M9", 273.480, 25.080], ["M9", 273.480, 31.080], ["M9", 273.480, 119.080], ["M9", 273.480, 125.080], ["M9", 273.480, 131.080], ["M9", 273.480, 219.080], ["M9", 273.480, 225.080], ["M9", 323.480, 69.080], ["M9", 323.480, 75.080], ["M9", 323.480, 81.080], ["M9", 323.480, 169.080], ["M9", 323.480, 175.080], ["M9", 323.480, 181.080], ["M9", 373.480, 19.080], ["M9", 373.480, 25.080], ["M9", 373.480, 31.080], ["M9", 373.480, 119.080], ["M9", 373.480, 125.080], ["M9", 373.480, 131.080], ["M9", 373.480, 219.080], ["M9", 373.480, 225.080], ["M9", 423.480, 69.080], ["M9", 423.480, 75.080], ["M9", 423.480, 81.080], ["M9", 423.480, 169.080], ["M9", 423.480, 175.080], ["M9", 423.480, 181.080]]
