# ECO detailed route

source [file join [file dirname [info script]] .. corners.tcl]

# Repaired edit on global routes
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use
set block [ord::get_db_block]
source $flow_dir/cab_top/clock.tcl
source $flow_dir/cab_top_eco/changes.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# Route the nets without wires; the released wires stay
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair setup and hold on extracted wires, as the released top's own
# routed round does, then route the changed nets again
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/route_first.spef
read_spef $build_dir/route_first.spef
report_corners route_first
global_route -start_incremental
set released_cells [read_released_cells]
source $::env(ECO_REPAIR_HOOK)
set statuses [lock_released $block $released_cells]
detailed_placement
unlock_released $block $statuses
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Time on extracted wires at both corners
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_corners route
report_clock_level route
report_eco_paths route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

# Count what the routing left, one entry a violation
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/route_drc.rpt]]]
if {$violations == 0 && [file size $report_dir/route_drc.rpt] > 0} {
  error "Router report $report_dir/route_drc.rpt holds entries that were not counted"
}
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
report_changes route

# Summary
set report [open $report_dir/route_summary.rpt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
exec grep -E "^(slow|fast) " $report_dir/route_corners.rpt >> $report_dir/route_summary.rpt
exec grep -E "^(cells|nets)_" $report_dir/route_changes.rpt >> $report_dir/route_summary.rpt
