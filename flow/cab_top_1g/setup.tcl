# Top settings, 1 GHz grade

# Place the 1 GHz partition
set partition_level cab_part_1g
source [file join $flow_dir cab_top setup.tcl]

# Let repair use SLVT, which keeps the footprint of LVT and RVT cells. The
# layout check holds the level to 25% of its cells.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Levels whose chains the scan description reads
set scan_part_level cab_part_1g
set scan_top_level cab_top_1g

# Spare clusters: a grid over the core, with more clusters where a row
# point lies farther than the reach from one, and a finer grid over the
# register bridge's core side, whose write data and read data a change of
# the registers taps. The layout check holds every cell to 40 um. The
# flops take group 0's clock, which clocks the top's ungated registers.
set spare_pitch_um 40
set spare_repair_reach_um 36
set spare_clock_pin {u_clock_ctrl/u_group_gate0/u_cell GCLK}
set spare_dense_cells {u_reg_core/*}
set spare_dense_pitch_um 15
