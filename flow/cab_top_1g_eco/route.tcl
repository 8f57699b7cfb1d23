# Metal-only change: route the changed nets, hold every other wire

source [file join [file dirname [info script]] .. corners.tcl]

# Changed base top, and constraints that follow its tree
read_db $build_dir/eco_change.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
source $flow_dir/cab_top_1g/clock.tcl
source $flow_dir/route_faults.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# Read the changed nets. Each is routed anew, also one that only gained
# pins: kept wires let the router move held neighbours to make way.
set changed [dict create]
set channel [open $build_dir/changed_nets.txt]
while {[gets $channel line] >= 0} {
  dict set changed [lindex $line 0] [lindex $line 1]
}
close $channel
set changed_nets {}
foreach net [$block getNets] {
  if {[dict exists $changed [string map {\\ {}} [$net getName]]]} {
    lappend changed_nets $net
  }
}
if {[llength $changed_nets] != [dict size $changed]} {
  error "[dict size $changed] changed nets listed, [llength $changed_nets] found"
}

# Hold every other net: the router moves neighbours of a new route unless
# they are dont_touch
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed_nets || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}

# Route the changed nets
global_route -start_incremental
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
stop_on_router_faults $report_dir/route_drc.rpt
foreach net $held {
  $net setDoNotTouch 0
}

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Time on extracted wires at both corners
extract_parasitics -ext_model_file $rules_file
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_corners route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]

# Summary
set report [open $report_dir/route_summary.rpt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "nets_changed [llength $changed_nets]"
puts $report "router_violations 0"
puts $report "antenna_violations $antennas"
close $report
exec grep -E "^(slow|fast) " $report_dir/route_corners.rpt >> $report_dir/route_summary.rpt
