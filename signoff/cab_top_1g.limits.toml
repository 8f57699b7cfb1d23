# Top of the call-auction book and indicative-price publisher, 1 GHz grade
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# 3% per rail through the hierarchy, at 1.25 times the sustained workload,
# shared as 2% top and 1% partition; sign-off runs the workload at 1.0 times
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.000

# Test clock on the core pin during shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 2.0

# Five shift groups, each one pulse in five test clock cycles
[[timing.clock]]
name = "shift_g*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0

# Order events from the adjacent gateway, both ways
[[timing.port]]
name = "evt_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# Price messages, both ways
[[timing.port]]
name = "msg_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained rate and event-to-message latency, as the testbench measures them
[[goal]]
figure = "bench_spread_cycles_per_event"
max = 2.0

[[goal]]
figure = "bench_single_cycles_per_event"
max = 4.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 32

# Republish bounds: the k-th request of one write by read slot 17 + 2k, and
# a result held back by at most 2 cycles at a time
[[goal]]
figure = "bench_republish_wait_max_slots"
max = 17

[[goal]]
figure = "bench_republish_result_extra_wait_max_cycles"
max = 2

# Outline of the 850 MHz grade, kept so that the faster grade fits the same
# slot: the 2:1 rectangle around four partitions at their 53% outline, the
# spine and the west and east columns, 459.0 x 229.5 um
[[goal]]
figure = "die_area_um2"
max = 105400
