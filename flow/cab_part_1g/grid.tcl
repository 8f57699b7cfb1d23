# Partition power grid, 1 GHz grade

source [file join $flow_dir cab_part grid.tcl]
