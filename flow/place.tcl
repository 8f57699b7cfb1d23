# Placement stage

source [file join [file dirname [info script]] common.tcl]

# Design and constraints
read_db $build_dir/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# Place and repair
global_placement -timing_driven -routability_driven -density $place_density

# Fix the spare clusters on their grid before the chains are stitched, so
# that their flops join the chains
if {[info exists spare_pitch_um]} {
  source $flow_dir/spares.tcl
}

# Stitch the scan chains by location, then place again around their wires
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Buffer every data port, so that the level's own cells meet the ports and
# the views see one buffer a pin
buffer_ports -inputs -outputs

# Keep each port's buffer through the repairs, whose moves would otherwise
# take some out and leave logic on the port
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement
repair_design

# Repair setup on the placed netlist, then legalize
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Stop on a supply that does not reach every cell
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "Supply $net is not connected throughout"
  }
}

# Time at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -fields {slew cap fanout} -digits 3 > $report_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report_dir/place_setup.rpt

# Stop on an unconstrained endpoint, an unclocked register or a loop
if {[file size $report_dir/place_setup.rpt] > 0} {
  error "Timing setup is not clean, see $report_dir/place_setup.rpt"
}

# Stop on a macro outside the die, unplaced or overlapping another
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    error "Macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "Macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Utilization: standard cells with taps and macros over the core
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Summary
report_wns -digits 1 > $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_summary.rpt
set report [open $report_dir/place_summary.rpt a]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "instances %d" [llength [$block getInsts]]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]]
close $report

# Save
write_db $build_dir/place.odb
write_def $build_dir/place.def
