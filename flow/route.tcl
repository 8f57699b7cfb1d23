# Routing stage

source [file join [file dirname [info script]] corners.tcl]

# Design with its tree, and constraints that follow the tree
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use

# Level's clock settings, which may name its own clock layers
set block [ord::get_db_block]
source $flow_dir/$level/clock.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# Route globally. The router stops on overflow and leaves its congestion
# report, which holds nothing on a clean route.
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_corners groute
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/route_congestion.rpt

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Level's own repair round on the routed design
source $flow_dir/$level/eco.tcl

# Count what the last routing left, one entry a violation
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/route_drc.rpt]]]
if {$violations == 0 && [file size $report_dir/route_drc.rpt] > 0} {
  error "Router report $report_dir/route_drc.rpt holds entries that were not counted"
}

# The kit's technology LEF has no antenna rules, so this check has nothing
# to count; it runs so that a rule added later is seen
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Time on extracted wires at both corners
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_corners route
if {[info procs report_clock_level] ne ""} {
  report_clock_level route
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

# Summary. Overflow is 0 here, since global routing stops on any.
set report [open $report_dir/route_summary.rpt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "global_route_overflow 0"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
exec grep -E "^(slow|fast) " $report_dir/route_corners.rpt >> $report_dir/route_summary.rpt
