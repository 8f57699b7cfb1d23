# Partition clock tree, 1 GHz grade

source [file join $flow_dir cab_part clock.tcl]

# Let each SRAM tap take one or two levels above its leaf, whichever comes
# nearer the registers' mean. At two levels alone the taps came 110 ps
# before the latest register, and flat skew over every clock pin reached
# 119 ps against the 100 ps limit.
set macro_clock_levels_up {1 2}
