# Top settings, 1 GHz grade

# Place the 1 GHz partition
set partition_level cab_part_1g
source [file join $flow_dir cab_top setup.tcl]

# Let repair use SLVT, which keeps the footprint of LVT and RVT cells. The
# layout check holds the level to 25% of its cells.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep release 1.1's pins, so that the grade drops into the same slot. The
# table is written by scripts/pin_table.py from the routed release 1.1 top.
set kept_pins_file [file join $flow_dir cab_top_1g pins.tsv]

# Levels whose chains the scan description reads
set scan_part_level cab_part_1g
set scan_top_level cab_top_1g
