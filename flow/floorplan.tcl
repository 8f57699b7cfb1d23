# Floorplan stage

source [file join [file dirname [info script]] common.tcl]

# Netlist and constraints
set netlist $build_dir/synth.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
read_verilog $netlist
link_design $design
read_sdc $::env(SDC_FILE)

# Block floorplan
source $flow_dir/$level/floorplan.tcl

# Scan flops
source $flow_dir/scan_swap.tcl

# Save
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
