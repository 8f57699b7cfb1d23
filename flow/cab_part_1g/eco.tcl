# Partition routed repair, 1 GHz grade

source [file join $flow_dir cab_part eco.tcl]

# Stop on any router fault that the repair left
source [file join $flow_dir route_faults.tcl]
stop_on_router_faults $report_dir/route_drc.rpt
