# Top floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find instances of a master by name
proc block_instances {block master_pattern name_pattern} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]] \
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set partitions [block_instances $block cab_part *]
set tables [block_instances $block fakeram7_2048x39 *u_table*]
set publish [block_instances $block fakeram_32x46 *u_publish*]
if {[llength $partitions] != 4 || [llength $tables] != 2 || [llength $publish] != 2} {
  error "Expected 4 partitions, 2 table and 2 publish macros"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set table_master [[lindex $tables 0] getMaster]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set publish_master [[lindex $publish 0] getMaster]
set publish_width [expr {[$publish_master getWidth] / double($dbu)}]
set publish_height [expr {[$publish_master getHeight] / double($dbu)}]

# Size the outline: the columns and the partitions set the width, and the
# spine takes what the 2:1 outline leaves between the partition rows
set west_width [expr {$west_strip + 2 * $table_width + $ingress_gap + $west_column_gap}]
set core_width [expr {$west_width + 2 * $part_width + $partition_channel + $east_column_width}]
set row_pair 0.54
set core_height [expr {($core_width + 2 * $core_margin) / $outline_aspect - 2 * $core_margin}]
if {$core_height - 2 * $part_height < $spine_height_min} {
  set core_height [expr {2 * $part_height + $spine_height_min}]
}
set core_height [expr {ceil($core_height / $row_pair - 1e-6) * $row_pair}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$outline_aspect * $die_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set spine_height [expr {$core_height - 2 * $part_height}]

# Record the sizing
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set report [open $report_dir/floorplan_area.rpt w]
puts $report [format "netlist_cell_area_um2 %.1f" $cell_area]
puts $report [format "partition_um %.3f %.3f" $part_width $part_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "spine_height_um %.3f" $spine_height]
close $report

# Die, rows and tracks
set site [[$db findMaster $tap_master] getSite]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep block origins on a step that both the sites and the pin tracks share
set step [expr {int(round(0.432 * $dbu))}]
proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
set core_left [expr {int(round($core_margin * $dbu))}]
set core_bottom $core_left
set core_right [expr {int(round(($core_margin + $core_width) * $dbu))}]
set core_top [expr {int(round(($core_margin + $core_height) * $dbu))}]
set spine_middle [expr {($core_top + $core_bottom) / 2}]

# Partitions: northern pair upright with ports down, southern pair mirrored
# with ports up, so that every port edge faces the spine
set west_x [snap_up [expr {$core_left + $west_width * $dbu}] $step]
set east_x [snap_up [expr {$west_x + [$part_master getWidth] + $partition_channel * $dbu}] $step]
foreach inst $partitions x [list $west_x $east_x $west_x $east_x] orient {R0 R0 MX MX} {
  $inst setOrient $orient
  if {$orient eq "R0"} {
    $inst setLocation $x [expr {$core_top - [$part_master getHeight]}]
  } else {
    $inst setLocation $x $core_bottom
  }
  $inst setPlacementStatus FIRM
}

# Order table: both macros stand upright across the spine's height with
# their pins facing the ingress logic between them
set table_y [expr {$spine_middle - [$table_master getHeight] / 2}]
set table_west [lindex $tables 0]
$table_west setOrient MY
$table_west setLocation [snap_up [expr {$core_left + $west_strip * $dbu}] $step] $table_y
set table_east [lindex $tables 1]
$table_east setOrient R0
$table_east setLocation [snap_up [expr {[[$table_west getBBox] xMax] + $ingress_gap * $dbu}] $step] $table_y

# Publish store: both macros beside the eastern partitions at the spine,
# pins facing the egress logic and the message ports
set publish_x [snap_up [expr {$east_x + [$part_master getWidth] + 2 * $macro_halo_x * $dbu}] $step]
set gap [expr {int($macro_halo_y * $dbu)}]
foreach inst $publish y [list [expr {$spine_middle + $gap}] [expr {$spine_middle - $gap - [$publish_master getHeight]}]] {
  $inst setOrient MY
  $inst setLocation $publish_x $y
}

# Put each macro's pins on their tracks
foreach inst [concat $tables $publish] {
  align_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
}

# Ports: the clocks at the southwest corner where the chip's spine ends,
# messages on the east edge, everything else on the west edge
set clock_y [expr {$core_margin + 1.0}]
foreach port $clock_ports {
  place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 $clock_y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  set clock_y [expr {$clock_y + 1.0}]
}
set east_ports {}
set west_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  } elseif {[string match msg_* $name]} {
    lappend east_ports $name
  } else {
    lappend west_ports $name
  }
}
if {[info exists kept_pins_file]} {
  source $flow_dir/kept_pins.tcl
} else {
  set_io_pin_constraint -pin_names $east_ports -region right:*
  set_io_pin_constraint -pin_names $west_ports -region left:[expr {$core_margin + 4}]-$die_height
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# Taps, with rows cut around blocks and macros; the plain channel between
# the partition pairs falls inside their keep-outs and gets no rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

# Power grid
source $flow_dir/$level/grid.tcl
