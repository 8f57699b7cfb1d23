# Late core clock

# Delay the core clock by 700 ps ahead of its pin, beyond the 600 ps
# insertion limit, so the flat timing check must fail
set_clock_latency -source 700 [get_clocks clk]
