# Partition of the call-auction book, 1 GHz grade: one hardened block, placed four times
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 16,000 cells. The requirements estimated
# 24,000; INSTR_PER_PART at its maximum of 4 synthesizes to 15,781, so the
# plan was corrected to that size.
cells = 32000

[limits]
# 3% per rail through the hierarchy, at 1.25 times the sustained workload,
# shared as 1% partition and 2% top; sign-off runs the workload at 1.0 times
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.000

# Shift group clock as the partition sees it at its pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

# Outline of the 850 MHz grade, kept so that the faster grade fits the same
# slot: 53% utilization of 9,210 um2 of cells, taps and macros gives a
# 17,378 um2 core, and with the 1.08 um margins a die of 175.0 x 102.7 um
[[goal]]
figure = "die_area_um2"
max = 17975
