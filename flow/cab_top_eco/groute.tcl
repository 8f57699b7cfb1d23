# ECO global route and repair

source [file join [file dirname [info script]] .. corners.tcl]

# Connected design, with constraints that follow the released tree
read_db $build_dir/eco_connect.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use

# The top's clock settings and reports
set block [ord::get_db_block]
source $flow_dir/cab_top/clock.tcl
source $flow_dir/cab_top_eco/changes.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max
set rules_file $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules_file

# Read the released cells and each released net's pins
set released_cells [read_released_cells]
set released_pins [dict create]
set channel [open $build_dir/release_nets.tsv]
while {[gets $channel line] >= 0} {
  dict set released_pins [lindex $line 0] [lindex $line 2]
}
close $channel

# Remove the wires of every net whose pins differ from the release, so that
# the router takes it up again, and route the changed nets globally
global_route -start_incremental
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $released_pins [$net getName]] || [dict get $released_pins [$net getName]] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO route: wires of $cleared changed nets removed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Judge the edit on global routes before any repair
estimate_parasitics -global_routing
report_corners eco_before_repair
report_clock_level eco_before_repair

# Repair slew and load of the new and changed nets on placement estimates,
# as the released placement did. On global routes the repair buffered a
# third of the changed nets for their edges near the partitions, and
# thousands of released nets that met their limits on extracted wires; the
# released nets are held meanwhile.
global_route -start_incremental
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $released_pins [$net getName]] && [dict get $released_pins [$net getName]] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set statuses [lock_released $block $released_cells]
estimate_parasitics -placement
repair_design
estimate_parasitics -global_routing
unlock_released $block $statuses
foreach net $held {
  $net setDoNotTouch 0
}

# Repair setup and hold at both corners. Released cells may be resized but
# not moved, removed or rebuilt, and the clock tree stays.
source $::env(ECO_REPAIR_HOOK)
set statuses [lock_released $block $released_cells]
detailed_placement
unlock_released $block $statuses
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Time the repaired edit on global routes
estimate_parasitics -global_routing
report_corners eco
report_clock_level eco
report_eco_paths eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
report_changes eco

write_db $build_dir/eco.odb
