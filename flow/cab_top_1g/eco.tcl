# Top routed repair, 1 GHz grade

source [file join $flow_dir cab_top eco.tcl]
