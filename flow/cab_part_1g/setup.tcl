# Partition settings, 1 GHz grade

source [file join $flow_dir cab_part setup.tcl]

# Keep the release 1.1 core, so that the grade fits the same slot
set kept_core_um {172.368 100.440}

# Levels whose chains the scan description reads
set scan_part_level cab_part_1g
set scan_top_level cab_top_1g

# Let repair use SLVT, which keeps the footprint of LVT and RVT cells. The
# layout check holds the level to 25% of its cells.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Spare clusters: a grid over the core, with more clusters where a row
# point lies farther than the reach from one. The layout check holds every
# cell to 40 um.
set spare_pitch_um 40
set spare_repair_reach_um 36
set spare_clock_port clk
