# Sign-off configuration of the release 1.1 top
# The changed top keeps the released top's limits. Its sources are the
# copy that make patches under build/cab_top_eco/src.
include = "signoff/cab_top.limits.toml"
design = "$eco_source/design.json"

# The top holds four copies of the partition and 14,000 cells of its own
patience = 3

# Partition views and the patched sources, which -D can point at another build
[vars]
part_views = "build/cab_part/views"
eco_source = "build/cab_top_eco/src"

[files]
synth = "build/cab_top_eco/synth.v"
def = "build/cab_top_eco/final.def"
gds = "build/cab_top_eco/final.gds"

# Layout frozen since release 1.0
# The change is made on the released top's routed database. Its ports,
# pins, pin order and outline stay, and so do its placement and clock tree
# but for the cells below.
[frozen]
start = "build/cab_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Removed: gates and buffers of cones that the patch changed, replaced
  # by the patch's logic (dispatch's committed count, its in-flight finish
  # flags, which publish_done no longer pulses for a republish, the
  # publish store's enable and the spare message register)
  "_16214_", "_26389_", "_26394_", "_26396_", "_26398_", "_26400_",
  "_26401_", "_26403_", "_26405_", "_26407_", "_26411_", "_26413_",
  "_26415_", "_26417_", "_26419_", "rebuffer262", "rebuffer1655",
  "rebuffer1861", "rebuffer1862", "load_slew6171",
  # Resized by the setup repair, and moved 1 um as it grew: a gate of the
  # result queue's count on the publish store's enable
  "_16210_",
  # Added to the clock tree: the new flops, and four leaf buffers copied
  # beside the released leaf that feeds the egress's new flops
  "clock_eco_leaf_*",
  "u_egress.republish_*", "u_egress.aged_last*", "u_egress.read_republish*", "u_egress.compare_republish*",
  "u_egress.output_republish*", "u_egress.spare_republish*", "u_egress.count_republish*",
  "u_regs.republish_request*",
  "u_regs.counter[320]*", "u_regs.counter[321]*", "u_regs.counter[322]*", "u_regs.counter[323]*", "u_regs.counter[324]*", "u_regs.counter[325]*", "u_regs.counter[326]*", "u_regs.counter[327]*", "u_regs.counter[328]*", "u_regs.counter[329]*", "u_regs.counter[330]*", "u_regs.counter[331]*", "u_regs.counter[332]*", "u_regs.counter[333]*", "u_regs.counter[334]*", "u_regs.counter[335]*", "u_regs.counter[336]*", "u_regs.counter[337]*", "u_regs.counter[338]*", "u_regs.counter[339]*", "u_regs.counter[340]*", "u_regs.counter[341]*", "u_regs.counter[342]*", "u_regs.counter[343]*", "u_regs.counter[344]*", "u_regs.counter[345]*", "u_regs.counter[346]*", "u_regs.counter[347]*", "u_regs.counter[348]*", "u_regs.counter[349]*", "u_regs.counter[350]*", "u_regs.counter[351]*",
]
reason = "cells that the republish change removed, resized or added (see the comments above each group)"

# Size of the change
# The patched synthesis brings 984 cells that the released netlist lacks
# (150 flops). The change may add at most 1,464 cells with its scan, clock
# and repair cells, move at most 20 released cells, and route at most 1,952
# nets again, which are 1.5 and 2 times the 976 cells of the first patched
# synthesis.
[[goal]]
figure = "cells_added"
max = 1464

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 1952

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
model = ["$eco_source/sim/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["$eco_source/sim/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$eco_source/sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["$eco_source/sim/macros/fakeram_256x128.sv"]

# Partition, hardened once and placed four times
[[macro]]
name = "cab_part"
lef = "$part_views/cab_part.lef"
gds = "build/cab_part/final.gds"
lib = { slow = "$part_views/cab_part_SS.lib", typical = "$part_views/cab_part_TT.lib", fast = "$part_views/cab_part_FF.lib" }

# Resets
# Both reset pins are asynchronous and each reaches only its two-flop
# synchronizer. In shift the synchronizer flops are scan cells that take
# their scan input, so the pins reach no register, and the tester holds
# both resets inactive through a load.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func", "capture"]
reason = "asynchronous reset pins, synchronized in u_reset_sync and u_rreset_sync"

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
# The kit's SRAM views carry only clock power, so each adds the figure of the
# specification's power budget. The partitions take their own run's power.
# The grid is fed from the 50 um bump array, alternating VDD and VSS, at
# three points along each strap of the bump's net under its 16 um pad. The
# points below were written by scripts/bump_sources.py from the routed top.
[power]
macro_mw.fakeram7_2048x39 = 2.5
macro_mw.fakeram_32x46 = 0.5
sources.VDD = [["M9", 23.080, 19.000], ["M9", 23.080, 25.000], ["M9", 23.080, 31.000], ["M9", 29.080, 19.000], ["M9", 29.080, 25.000], ["M9", 29.080, 31.000], ["M9", 23.080, 119.000], ["M9", 23.080, 125.000], ["M9", 23.080, 131.000], ["M9", 29.080, 119.000], ["M9", 29.080, 125.000], ["M9", 29.080, 131.000], ["M9", 23.080, 219.000], ["M9", 23.080, 225.000], ["M9", 29.080, 219.000], ["M9", 29.080, 225.000], ["M9", 71.080, 69.000], ["M9", 71.080, 75.000], ["M9", 71.080, 81.000], ["M9", 77.080, 69.000], ["M9", 77.080, 75.000], ["M9", 77.080, 81.000], ["M9", 71.080, 169.000], ["M9", 71.080, 175.000], ["M9", 71.080, 181.000], ["M9", 77.080, 169.000], ["M9", 77.080, 175.000], ["M9", 77.080, 181.000], ["M9", 119.080, 19.000], ["M9", 119.080, 25.000], ["M9", 119.080, 31.000], ["M9", 125.080, 19.000], ["M9", 125.080, 25.000], ["M9", 125.080, 31.000], ["M9", 131.080, 19.000], ["M9", 131.080, 25.000], ["M9", 131.080, 31.000], ["M9", 119.080, 119.000], ["M9", 119.080, 125.000], ["M9", 119.080, 131.000], ["M9", 125.080, 119.000], ["M9", 125.080, 125.000], ["M9", 125.080, 131.000], ["M9", 131.080, 119.000], ["M9", 131.080, 125.000], ["M9", 131.080, 131.000], ["M9", 119.080, 219.000], ["M9", 119.080, 225.000], ["M9", 125.080, 219.000], ["M9", 125.080, 225.000], ["M9", 131.080, 219.000], ["M9", 131.080, 225.000], ["M9", 173.080, 69.000], ["M9", 173.080, 75.000], ["M9", 173.080, 81.000], ["M9", 179.080, 69.000], ["M9", 179.080, 75.000], ["M9", 179.080, 81.000], ["M9", 173.080, 169.000], ["M9", 173.080, 175.000], ["M9", 173.080, 181.000], ["M9", 179.080, 169.000], ["M9", 179.080, 175.000], ["M9", 179.080, 181.000], ["M9", 221.080, 19.000], ["M9", 221.080, 25.000], ["M9", 221.080, 31.000], ["M9", 227.080, 19.000], ["M9", 227.080, 25.000], ["M9", 227.080, 31.000], ["M9", 221.080, 119.000], ["M9", 221.080, 125.000], ["M9", 221.080, 131.000], ["M9", 227.080, 119.000], ["M9", 227.080, 125.000], ["M9", 227.080, 131.000], ["M9", 221.080, 219.000], ["M9", 221.080, 225.000], ["M9", 227.080, 219.000], ["M9", 227.080, 225.000], ["M9", 269.080, 69.000], ["M9", 269.080, 75.000], ["M9", 269.080, 81.000], ["M9", 275.080, 69.000], ["M9", 275.080, 75.000], ["M9", 275.080, 81.000], ["M9", 281.080, 69.000], ["M9", 281.080, 75.000], ["M9", 281.080, 81.000], ["M9", 269.080, 169.000], ["M9", 269.080, 175.000], ["M9", 269.080, 181.000], ["M9", 275.080, 169.000], ["M9", 275.080, 175.000], ["M9", 275.080, 181.000], ["M9", 281.080, 169.000], ["M9", 281.080, 175.000], ["M9", 281.080, 181.000], ["M9", 323.080, 19.000], ["M9", 323.080, 25.000], ["M9", 323.080, 31.000], ["M9", 329.080, 19.000], ["M9", 329.080, 25.000], ["M9", 329.080, 31.000], ["M9", 323.080, 119.000], ["M9", 323.080, 125.000], ["M9", 323.080, 131.000], ["M9", 329.080, 119.000], ["M9", 329.080, 125.000], ["M9", 329.080, 131.000], ["M9", 323.080, 219.000], ["M9", 323.080, 225.000], ["M9", 329.080, 219.000], ["M9", 329.080, 225.000], ["M9", 371.080, 69.000], ["M9", 371.080, 75.000], ["M9", 371.080, 81.000], ["M9", 377.080, 69.000], ["M9", 377.080, 75.000], ["M9", 377.080, 81.000], ["M9", 371.080, 169.000], ["M9", 371.080, 175.000], ["M9", 371.080, 181.000], ["M9", 377.080, 169.000], ["M9", 377.080, 175.000], ["M9", 377.080, 181.000], ["M9", 419.080, 19.000], ["M9", 419.080, 25.000], ["M9", 419.080, 31.000], ["M9", 425.080, 19.000], ["M9", 425.080, 25.000], ["M9", 425.080, 31.000], ["M9", 431.080, 19.000], ["M9", 431.080, 25.000], ["M9", 431.080, 31.000], ["M9", 419.080, 119.000], ["M9", 419.080, 125.000], ["M9", 419.080, 131.000], ["M9", 425.080, 119.000], ["M9", 425.080, 125.000], ["M9", 425.080, 131.000], ["M9", 431.080, 119.000], ["M9", 431.080, 125.000], ["M9", 431.080, 131.000], ["M9", 419.080, 219.000], ["M9", 419.080, 225.000], ["M9", 425.080, 219.000], ["M9", 425.080, 225.000], ["M9", 431.080, 219.000], ["M9", 431.080, 225.000]]
sources.VSS = [["M9", 20.080, 69.000], ["M9", 20.080, 75.000], ["M9", 20.080, 81.000], ["M9", 26.080, 69.000], ["M9", 26.080, 75.000], ["M9", 26.080, 81.000], ["M9", 20.080, 169.000], ["M9", 20.080, 175.000], ["M9", 20.080, 181.000], ["M9", 26.080, 169.000], ["M9", 26.080, 175.000], ["M9", 26.080, 181.000], ["M9", 68.080, 19.000], ["M9", 68.080, 25.000], ["M9", 68.080, 31.000], ["M9", 74.080, 19.000], ["M9", 74.080, 25.000], ["M9", 74.080, 31.000], ["M9", 80.080, 19.000], ["M9", 80.080, 25.000], ["M9", 80.080, 31.000], ["M9", 68.080, 119.000], ["M9", 68.080, 125.000], ["M9", 68.080, 131.000], ["M9", 74.080, 119.000], ["M9", 74.080, 125.000], ["M9", 74.080, 131.000], ["M9", 80.080, 119.000], ["M9", 80.080, 125.000], ["M9", 80.080, 131.000], ["M9", 68.080, 219.000], ["M9", 68.080, 225.000], ["M9", 74.080, 219.000], ["M9", 74.080, 225.000], ["M9", 80.080, 219.000], ["M9", 80.080, 225.000], ["M9", 122.080, 69.000], ["M9", 122.080, 75.000], ["M9", 122.080, 81.000], ["M9", 128.080, 69.000], ["M9", 128.080, 75.000], ["M9", 128.080, 81.000], ["M9", 122.080, 169.000], ["M9", 122.080, 175.000], ["M9", 122.080, 181.000], ["M9", 128.080, 169.000], ["M9", 128.080, 175.000], ["M9", 128.080, 181.000], ["M9", 170.080, 19.000], ["M9", 170.080, 25.000], ["M9", 170.080, 31.000], ["M9", 176.080, 19.000], ["M9", 176.080, 25.000], ["M9", 176.080, 31.000], ["M9", 170.080, 119.000], ["M9", 170.080, 125.000], ["M9", 170.080, 131.000], ["M9", 176.080, 119.000], ["M9", 176.080, 125.000], ["M9", 176.080, 131.000], ["M9", 170.080, 219.000], ["M9", 170.080, 225.000], ["M9", 176.080, 219.000], ["M9", 176.080, 225.000], ["M9", 218.080, 69.000], ["M9", 218.080, 75.000], ["M9", 218.080, 81.000], ["M9", 224.080, 69.000], ["M9", 224.080, 75.000], ["M9", 224.080, 81.000], ["M9", 230.080, 69.000], ["M9", 230.080, 75.000], ["M9", 230.080, 81.000], ["M9", 218.080, 169.000], ["M9", 218.080, 175.000], ["M9", 218.080, 181.000], ["M9", 224.080, 169.000], ["M9", 224.080, 175.000], ["M9", 224.080, 181.000], ["M9", 230.080, 169.000], ["M9", 230.080, 175.000], ["M9", 230.080, 181.000], ["M9", 272.080, 19.000], ["M9", 272.080, 25.000], ["M9", 272.080, 31.000], ["M9", 278.080, 19.000], ["M9", 278.080, 25.000], ["M9", 278.080, 31.000], ["M9", 272.080, 119.000], ["M9", 272.080, 125.000], ["M9", 272.080, 131.000], ["M9", 278.080, 119.000], ["M9", 278.080, 125.000], ["M9", 278.080, 131.000], ["M9", 272.080, 219.000], ["M9", 272.080, 225.000], ["M9", 278.080, 219.000], ["M9", 278.080, 225.000], ["M9", 320.080, 69.000], ["M9", 320.080, 75.000], ["M9", 320.080, 81.000], ["M9", 326.080, 69.000], ["M9", 326.080, 75.000], ["M9", 326.080, 81.000], ["M9", 320.080, 169.000], ["M9", 320.080, 175.000], ["M9", 320.080, 181.000], ["M9", 326.080, 169.000], ["M9", 326.080, 175.000], ["M9", 326.080, 181.000], ["M9", 368.080, 19.000], ["M9", 368.080, 25.000], ["M9", 368.080, 31.000], ["M9", 374.080, 19.000], ["M9", 374.080, 25.000], ["M9", 374.080, 31.000], ["M9", 380.080, 19.000], ["M9", 380.080, 25.000], ["M9", 380.080, 31.000], ["M9", 368.080, 119.000], ["M9", 368.080, 125.000], ["M9", 368.080, 131.000], ["M9", 374.080, 119.000], ["M9", 374.080, 125.000], ["M9", 374.080, 131.000], ["M9", 380.080, 119.000], ["M9", 380.080, 125.000], ["M9", 380.080, 131.000], ["M9", 368.080, 219.000], ["M9", 368.080, 225.000], ["M9", 374.080, 219.000], ["M9", 374.080, 225.000], ["M9", 380.080, 219.000], ["M9", 380.080, 225.000], ["M9", 422.080, 69.000], ["M9", 422.080, 75.000], ["M9", 422.080, 81.000], ["M9", 428.080, 69.000], ["M9", 428.080, 75.000], ["M9", 428.080, 81.000], ["M9", 422.080, 169.000], ["M9", 422.080, 175.000], ["M9", 422.080, 181.000], ["M9", 428.080, 169.000], ["M9", 428.080, 175.000], ["M9", 428.080, 181.000]]
