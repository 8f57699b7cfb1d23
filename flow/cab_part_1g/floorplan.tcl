# Partition floorplan, 1 GHz grade

source [file join $flow_dir cab_part floorplan.tcl]
