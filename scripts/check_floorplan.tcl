# Floorplan and scan target check

set skip_liberty 1
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set def_file $build_dir/$stage.def
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
read_def $def_file

# Apply a test case's edit, which the check's failure runs give
if {[info exists ::env(LAYOUT_EDIT)]} {
  puts "check_floorplan: edit the layout with $::env(LAYOUT_EDIT)"
  source $::env(LAYOUT_EDIT)
}

# Targets of the plan and the requirements, by level
set targets [dict create \
  cab_part [dict create utilization 53.0 utilization_tolerance 1.5 outer_edge top \
    clock_tolerance 1.0 keepout_pin_min 2.0 keepout_min 1.0 grid_layer M6] \
  cab_top [dict create aspect 2.0 aspect_tolerance 0.01 channel_max 12.0 channel_count 2 clock_corner 10.0 \
    front_depth 10.0 keepout_pin_min 2.0 keepout_min 1.0 grid_layer M9 \
    north_orient R0 south_orient MX table_master fakeram7_2048x39 publish_master fakeram_32x46]]
set target [dict get $targets $design]

# Take the top routing layer from the locked limits
set limits_file [file join $flow_dir .. signoff $level.limits.toml]
set limits [read [open $limits_file]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> routing_top_layer]} {
  error "No routing top layer in $limits_file"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Report one result
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Tell whether two boxes overlap by more than a touch
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts "check_floorplan: $level from $def_file"

# Sort the instances
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

# Utilization of the partition, now and after the expected growth
# The growth counts from the scan netlist, whose area the floorplan stage
# reports, since the placed area already holds the placement's repairs.
if {[dict exists $target utilization]} {
  set area_report $build_dir/reports/floorplan_area.rpt
  if {![file exists $area_report]} {
    puts "check_floorplan: FAIL utilization: no floorplan area report $area_report"
    exit 1
  }
  set channel [open $area_report]
  set netlist_area [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set netlist_area {*}$line
    }
  }
  close $channel
  foreach key {netlist_cell_area_um2 scan_swap_area_um2} {
    if {![dict exists $netlist_area $key]} {
      puts "check_floorplan: FAIL utilization: $key missing from $area_report"
      exit 1
    }
  }
  set scan_area [expr {[dict get $netlist_area netlist_cell_area_um2] + [dict get $netlist_area scan_swap_area_um2]}]
  set expected [expr {100 * ($scan_area * $layout_growth + $macro_area) / $core_area}]
  set goal [dict get $target utilization]
  set tolerance [dict get $target utilization_tolerance]
  result utilization [expr {abs($expected - $goal) <= $tolerance && $utilization <= $goal + $tolerance}] \
    [format "placed %.1f%%, %.1f%% after the expected growth of %.2f on the scan netlist, target %.1f%% within %.1f" \
      $utilization $expected $layout_growth $goal $tolerance]
  result utilization_setting [expr {abs(100 * $utilization_target - $goal) < 0.05}] \
    [format "flow aims at %.1f%%" [expr {100 * $utilization_target}]]
} else {
  puts [format "check_floorplan: utilization %.1f%% (no target at this level)" $utilization]
}

# Outline of the top
if {[dict exists $target aspect]} {
  set aspect [expr {[$die dx] / double([$die dy])}]
  result aspect [expr {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_tolerance]}] \
    [format "die %.2f x %.2f um, %.3f:1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
}

# Macros inside the core and apart from each other
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result macro_inside $inside "[$inst getName] at [format {%.2f %.2f} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]"
  foreach other $macros {
    if {$other ne $inst && [overlaps [corners $box] [corners [$other getBBox]]]} {
      result macro_overlap 0 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Partition macros: on the outer edge, pins facing the core's centre
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
if {[dict exists $target outer_edge]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst $macros {
    set box [$inst getBBox]
    switch [dict get $target outer_edge] {
      top {set gap [expr {[$core yMax] - [$box yMax]}]}
      bottom {set gap [expr {[$box yMin] - [$core yMin]}]}
    }
    result macro_edge [expr {$gap < $row_height}] \
      [format "%s is %.3f um from the %s edge" [$inst getName] [expr {$gap / double($dbu)}] [dict get $target outer_edge]]
    set edge [pin_edge $inst]
    switch $edge {
      left {set facing [expr {[$box xMin] > [$core xMin] && $centre_x < [$box xMin]}]}
      right {set facing [expr {[$box xMax] < [$core xMax] && $centre_x > [$box xMax]}]}
      bottom {set facing [expr {[$box yMin] > [$core yMin] && $centre_y < [$box yMin]}]}
      top {set facing [expr {[$box yMax] < [$core yMax] && $centre_y > [$box yMax]}]}
    }
    result macro_orientation $facing "[$inst getName] [$inst getOrient] has its pins on its $edge edge"
  }
}

# Top: northern partitions upright and southern ones mirrored, so that
# their ports face the spine with inputs west, the order-table macros
# upright and facing each other across the ingress, the publish macros
# facing east, each SRAM with open core in front of its pins, and plain
# channels between the pairs
if {[dict exists $target channel_max]} {

  # Find the ingress between the order-table macros
  set table_centres {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq [dict get $target table_master]} {
      set box [$inst getBBox]
      lappend table_centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  set ingress_x 0.0
  if {[llength $table_centres] > 0} {
    set ingress_x [expr {[tcl::mathop::+ {*}$table_centres] / [llength $table_centres]}]
  }

  set partitions {}
  foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name eq "cab_part"} {
      lappend partitions $inst
      if {([$box yMin] + [$box yMax]) / 2.0 > $centre_y} {
        set plan_edge bottom
        set plan_orient [dict get $target north_orient]
      } else {
        set plan_edge top
        set plan_orient [dict get $target south_orient]
      }
      result macro_orientation [expr {$edge eq $plan_edge && [$inst getOrient] eq $plan_orient}] \
        "[$inst getName] [$inst getOrient] has its ports on its $edge edge, plan $plan_orient with ports on its $plan_edge edge"
      continue
    }

    # Check the side that each kind of SRAM faces
    if {$master_name eq [dict get $target table_master]} {
      set plan_edge [expr {([$box xMin] + [$box xMax]) / 2.0 < $ingress_x ? "right" : "left"}]
      set upright [expr {[$box getDY] == [$master getHeight]}]
      result macro_orientation [expr {$edge eq $plan_edge && $upright && [llength $table_centres] == 2}] \
        "[$inst getName] [$inst getOrient] stands [expr {$upright ? {upright} : {on its side}}] with its pins on its $edge edge, plan $plan_edge toward the ingress"
    } elseif {$master_name eq [dict get $target publish_master]} {
      result macro_orientation [expr {$edge eq "right"}] \
        "[$inst getName] [$inst getOrient] has its pins on its $edge edge, plan right toward the message ports"
    } else {
      result macro_orientation 0 "[$inst getName] is a $master_name, which the plan does not place in the top"
    }

    # Look for open core in front of the pins
    set depth [expr {int([dict get $target front_depth] * $dbu)}]
    lassign [corners $box] x1 y1 x2 y2
    switch $edge {
      left {set front [list [expr {$x1 - $depth}] $y1 $x1 $y2]}
      right {set front [list $x2 $y1 [expr {$x2 + $depth}] $y2]}
      bottom {set front [list $x1 [expr {$y1 - $depth}] $x2 $y1]}
      top {set front [list $x1 $y2 $x2 [expr {$y2 + $depth}]]}
    }
    set open [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax] \
      && [lindex $front 1] >= [$core yMin] && [lindex $front 3] <= [$core yMax]}]
    foreach other $macros {
      if {$other ne $inst && [overlaps $front [corners [$other getBBox]]]} {
        set open 0
      }
    }
    result macro_orientation $open "[$inst getName] [$inst getOrient] has open core in front of its $edge edge"
  }

  # Measure each channel between side-by-side partitions and count the
  # standard cells in it
  set channels 0
  foreach inst $partitions {
    set a [$inst getBBox]
    set nearest {}
    foreach other $partitions {
      set b [$other getBBox]
      if {[$a xMax] <= [$b xMin] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] \
          && ($nearest eq {} || [$b xMin] < [[$nearest getBBox] xMin])} {
        set nearest $other
      }
    }
    if {$nearest eq {}} {
      continue
    }
    incr channels
    set b [$nearest getBBox]
    set channel [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    set width [expr {([$b xMin] - [$a xMax]) / double($dbu)}]
    set pair "[$inst getName] and [$nearest getName]"
    result channel [expr {$width <= [dict get $target channel_max]}] \
      [format "channel between %s %.2f um, at most %.1f" $pair $width [dict get $target channel_max]]
    set inside 0
    foreach cell $cells {
      if {[overlaps $channel [corners [$cell getBBox]]]} {
        incr inside
        if {$inside <= 5} {
          puts "check_floorplan: [$cell getName] lies in the channel between $pair"
        }
      }
    }
    result channel_plain [expr {$inside == 0}] "$inside standard cells in the channel between $pair"
  }
  result channel_count [expr {$channels == [dict get $target channel_count]}] \
    "$channels channels between partitions side by side, plan [dict get $target channel_count]"
}

# Keep-outs: no standard cell within the halo of a macro
set halo_x $macro_halo_x
set halo_y $macro_halo_y
# The macros' pins lie on their vertical edges, so the wider keep-out is in x
result keepout_setting [expr {$halo_x >= [dict get $target keepout_pin_min] && $halo_y >= [dict get $target keepout_min]}] \
  [format "flow keeps %.2f um at the pin edges and %.2f above and below, at least %.2f and %.2f" \
    $halo_x $halo_y [dict get $target keepout_pin_min] [dict get $target keepout_min]]
set intruders 0
foreach inst $macros {
  lassign [corners [$inst getBBox]] x1 y1 x2 y2
  set keepout [list [expr {$x1 - int($halo_x * $dbu)}] [expr {$y1 - int($halo_y * $dbu)}] \
    [expr {$x2 + int($halo_x * $dbu)}] [expr {$y2 + int($halo_y * $dbu)}]]
  foreach cell $cells {
    if {[overlaps $keepout [corners [$cell getBBox]]]} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: [$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}
result keepout [expr {$intruders == 0}] "$intruders cells in the keep-out of a macro"

# Ports: each on its side, and none above the top routing layer
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set misplaced 0
set too_high 0
set top_level [[$tech findLayer $routing_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set on_left [expr {[$box xMin] == [$die xMin]}]
  set on_right [expr {[$box xMax] == [$die xMax]}]
  set on_bottom [expr {[$box yMin] == [$die yMin]}]
  if {$design eq "cab_part"} {
    # Partition: inputs west, outputs east on the port edge, clock in the middle
    if {$name eq $clock_port} {
      set placed [expr {$on_bottom && abs($x - $middle) <= [dict get $target clock_tolerance] * $dbu}]
    } elseif {[$bterm getIoType] eq "INPUT"} {
      set placed [expr {$on_bottom && $x < $middle}]
    } else {
      set placed [expr {$on_bottom && $x > $middle}]
    }
  } else {
    # Top: clocks at the southwest corner, messages east, the rest west
    set reach [expr {[dict get $target clock_corner] * $dbu}]
    if {$name in $clock_ports} {
      set placed [expr {($on_left || $on_bottom) && $x - [$die xMin] <= $reach && $y - [$die yMin] <= $reach}]
    } elseif {[string match msg_* $name]} {
      set placed $on_right
    } else {
      set placed $on_left
    }
  }
  if {!$placed} {
    incr misplaced
    if {$misplaced <= 5} {
      puts [format "check_floorplan: port %s at %.2f %.2f um is off its side" $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        incr too_high
      }
    }
  }
}
result pin_sides [expr {$misplaced == 0}] "$misplaced ports off their side"

# Routing layers and the power grid's top layer and pins
result routing_setting [expr {$routing_layer_max eq $routing_top_layer}] \
  "flow routes up to $routing_layer_max, the limits allow $routing_top_layer"
result pin_layers [expr {$too_high == 0}] "$too_high port shapes above $routing_top_layer"
set grid_level [[$tech findLayer [dict get $target grid_layer]] getRoutingLevel]
set grid_top 0
set grid_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set grid_top [expr {max($grid_top, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        dict set grid_pins [[$pin_box getTechLayer] getName] 1
      }
    }
  }
}
result grid_layers [expr {$grid_top == $grid_level && [dict keys $grid_pins] eq [dict get $target grid_layer]}] \
  "grid reaches routing level $grid_top with pins on [dict keys $grid_pins], target [dict get $target grid_layer]"

# Scan: every flop is a scan flop with its enable from the scan enable port
set plain 0
set exempt 0
set scan 0
set enable_missing 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    if {$scan_exempt_pattern ne {} && [string match $scan_exempt_pattern [$inst getName]]} {
      incr exempt
      continue
    }
    incr plain
    if {$plain <= 5} {
      puts "check_floorplan: [$inst getName] is a plain flop ($master_name)"
    }
    continue
  }
  if {![string match SDF* $master_name]} {
    continue
  }
  incr scan

  # Trace the enable back through buffers and inverter pairs to its port
  set net [[$inst findITerm SE] getNet]
  set source {}
  set inversions 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set driver_name [[$driver getMaster] getName]
    if {[string match INV* $driver_name] || [string match CKINV* $driver_name]} {
      incr inversions
    } elseif {![string match BUF* $driver_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source ne $scan_enable_port || $inversions % 2 != 0} {
    incr enable_missing
  }
}
result scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops, $exempt left off the chains by design"
result scan_enable [expr {$enable_missing == 0}] "$enable_missing scan flops without $scan_enable_port on SE"

# Verdict
if {$failures > 0} {
  puts "check_floorplan: $level FAILED ($failures checks)"
  exit 1
}
puts "check_floorplan: $level PASSED"
