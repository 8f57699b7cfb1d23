# Top clock tree, 1 GHz grade

source [file join $flow_dir cab_top clock.tcl]
