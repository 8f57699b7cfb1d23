# Partition floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne {}} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}

# Size the core for the target after the expected growth
set site [[$db findMaster $tap_master] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set final_cell_area [expr {($cell_area + $scan_area) * $layout_growth}]
set core_area [expr {($final_cell_area + $macro_area) / $utilization_target}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set core_width [expr {$core_area / $core_height}]
set width_step [expr {8 * $site_width}]
set height_step [expr {2 * $row_height}]
set core_width [expr {ceil($core_width / $width_step - 1e-6) * $width_step}]
set core_height [expr {ceil($core_height / $height_step - 1e-6) * $height_step}]

# Keep a released core where the level names one
if {[info exists kept_core_um]} {
  lassign $kept_core_um core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Record the sizing
set report [open $report_dir/floorplan_area.rpt w]
puts $report [format "netlist_cell_area_um2 %.1f" $cell_area]
puts $report [format "flops %d" $flop_count]
puts $report [format "scan_swap_area_um2 %.1f" $scan_area]
puts $report [format "layout_growth %.2f" $layout_growth]
puts $report [format "expected_final_cell_area_um2 %.1f" $final_cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "start_utilization_pct %.1f" [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "expected_final_utilization_pct %.1f" [expr {100 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# Die, rows and tracks
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find a macro instance by name
proc macro_instance {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set level1 [macro_instance $block *u_level1*]
set level2 [macro_instance $block *u_level2*]
set level3_bid [macro_instance $block *u_level3_bid*]
set level3_ask [macro_instance $block *u_level3_ask*]

# Stand the banks upright along the outer edge. Their pins are M4 stubs on
# one side, which the router reaches only along M4: turned a quarter, the
# two 64x256 macros left all their pins without an access point. Levels 1
# and 2 take the corners, the level 3 halves face each other in the middle,
# and every pin edge looks into a channel that holds that bank's datapath.
set core_left [expr {int(round($core_margin * $dbu))}]
set core_right [expr {int(round(($core_margin + $core_width) * $dbu))}]
set core_top [expr {int(round(($core_margin + $core_height) * $dbu))}]
set side_width [[$level1 getMaster] getWidth]
set half_width [[$level3_bid getMaster] getWidth]
set channel [expr {($core_right - $core_left - 2 * $side_width - 2 * $half_width) / 3}]
if {$channel < $bank_gap_min * $dbu} {
  error [format "Bank channels of %.1f um are below %.1f um" [expr {$channel / double($dbu)}] $bank_gap_min]
}
foreach inst [list $level1 $level3_bid $level3_ask $level2] \
    orient {MY MY R0 R0} \
    x [list $core_left [expr {$core_left + $side_width + $channel}] \
      [expr {$core_right - $side_width - $channel - $half_width}] [expr {$core_right - $side_width}]] {
  $inst setOrient $orient
  $inst setLocation $x [expr {$core_top - [[$inst getMaster] getHeight]}]
}

# Put each macro's pins on the tracks that reach them
foreach inst [list $level1 $level2 $level3_bid $level3_ask] {
  align_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
}

# Ports: inputs on the west half of the port edge, outputs on the east
# half, the clock at the middle
set clock_tracks [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX]
set clock_x [lindex $clock_tracks [expr {[llength $clock_tracks] / 2}]]
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list [expr {$clock_x / double($dbu)}] 0] -pin_size {0.024 0.192} -force_to_die_boundary
set half [expr {$die_width / 2}]
set_io_pin_constraint -direction input -region $port_edge:0-[expr {$half - 2}]
set_io_pin_constraint -direction output -region $port_edge:[expr {$half + 2}]-$die_width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Power grid
source $flow_dir/$level/grid.tcl
