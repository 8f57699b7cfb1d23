# Partition of the call-auction book: one hardened block, placed four times
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 24,000 cells
cells = 48000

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
period_ns = 1.176

# Shift group clock as the partition sees it at its pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
