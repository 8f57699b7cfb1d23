# ECO placement of the new cells

set skip_liberty 1
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/cab_top_eco/changes.tcl

read_db $build_dir/eco_netlist.odb
set block [ord::get_db_block]

# Read the released cells
set released [read_released_cells]

# Find the new cells
set new_registers {}
set new_gates {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend new_registers $inst
  } else {
    lappend new_gates $inst
  }
}
puts "ECO placement: [llength $new_registers] new registers, [llength $new_gates] new gates and clock gates"

# Place the new registers at the middle of their anchors
set placed [dict create]
foreach {pattern anchor_patterns} $eco_register_anchors {
  set anchors {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach anchor $anchor_patterns {
      if {[string match $anchor [plain_name $inst]]} {
        lappend anchors [$inst getLocation]
        break
      }
    }
  }
  foreach inst $new_registers {
    if {[dict exists $placed [$inst getName]] || ![string match $pattern [plain_name $inst]]} {
      continue
    }
    if {[llength $anchors] == 0} {
      error "No released register fits the anchors of [plain_name $inst]: $anchor_patterns"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]
    $inst setLocation $x $y
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_registers {
  if {![dict exists $placed [$inst getName]]} {
    lappend new_gates $inst
  }
}

# Collect what pulls each new gate: the other cells and ports on its nets,
# apart from clock and scan pins and nets with many pins
set pulls [dict create]
foreach inst $new_gates {
  set items {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK GCLK SE SI}} {
      continue
    }
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] > $eco_pull_fanout_limit} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $others] > 0} {
      lappend items $others
    }
  }
  dict set pulls [$inst getName] $items
}

# Where a cell stands; a port is given by its place
proc position {object} {
  if {[llength $object] == 2} {
    return $object
  }
  return [$object getLocation]
}

# Move each new gate to the middle of its nets' centres, a few rounds
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_gates {
    set items [dict get $pulls [$inst getName]]
    if {[llength $items] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach others $items {
      set net_x 0.0
      set net_y 0.0
      foreach other $others {
        lassign [position $other] other_x other_y
        set net_x [expr {$net_x + $other_x}]
        set net_y [expr {$net_y + $other_y}]
      }
      set x [expr {$x + $net_x / [llength $others]}]
      set y [expr {$y + $net_y / [llength $others]}]
    }
    $inst setLocation [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]
  }
}

# Note the chosen places
set wanted [dict create]
foreach inst [concat $new_registers $new_gates] {
  dict set wanted [$inst getName] [$inst getLocation]
}

# Legalize with every released cell locked, so that only new cells move
set statuses [lock_released $block $released]
detailed_placement
unlock_released $block $statuses
check_placement -verbose

# Report how far legalization took the new cells
set total 0.0
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {name point} $wanted {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {double(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / $dbu}]
  set total [expr {$total + $distance}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name $name
  }
}
set report [open $report_dir/eco_place.rpt w]
puts $report "new_registers [llength $new_registers]"
puts $report "new_gates [expr {[dict size $wanted] - [llength $new_registers]}]"
puts $report [format "legalization_mean_um %.2f" [expr {$total / [dict size $wanted]}]]
puts $report [format "legalization_max_um %.2f %s" $farthest [string map {\\ {}} $farthest_name]]
close $report

write_db $build_dir/eco_place.odb
