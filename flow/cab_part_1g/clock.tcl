# Partition clock tree, 1 GHz grade

source [file join $flow_dir cab_part clock.tcl]

# Let each SRAM tap take one or two levels above its leaf, whichever comes
# nearer the registers' mean. On the layouts so far every tap kept two
# levels. How early the taps come depends on the tree that placement and
# repair leave: one layout clocked an SRAM 110 ps before the latest
# register and broke the 100 ps flat skew, the next 57 ps before it.
set macro_clock_levels_up {1 2}
