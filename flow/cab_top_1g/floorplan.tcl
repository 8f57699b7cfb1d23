# Top floorplan, 1 GHz grade

source [file join $flow_dir cab_top floorplan.tcl]
