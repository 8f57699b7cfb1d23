# Spare cluster check

set skip_liberty 1
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set stage final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set def_file $build_dir/$stage.def
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}
read_def $def_file

# Apply a test case's edit, which the check's failure run gives
if {[info exists ::env(LAYOUT_EDIT)]} {
  puts "check_spares: edit the layout with $::env(LAYOUT_EDIT)"
  source $::env(LAYOUT_EDIT)
}

# Cells of a cluster and the farthest that a cell may lie from one
set cluster_cells 15
set reach_um 40.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "check_spares: PASS $name: $detail"
  } else {
    puts "check_spares: FAIL $name: $detail"
    incr failures
  }
}

# Group the spare cells by cluster
set members [dict create]
set boxes [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend members $number [$inst getName]
  set spare_area [expr {$spare_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
  if {[dict exists $boxes $number]} {
    lassign [dict get $boxes $number] x1 y1 x2 y2
    dict set boxes $number [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clusters [dict size $members]
result clusters [expr {$clusters > 0}] "$clusters clusters, [format %.1f $spare_area] um2 of spare cells"

# Every cluster holds the whole mix
set short {}
dict for {number names} $members {
  if {[llength $names] != $cluster_cells} {
    lappend short "$number ([llength $names] cells)"
  }
}
result cluster_cells [expr {[llength $short] == 0}] \
  [expr {[llength $short] == 0 ? "each cluster holds $cluster_cells cells" : "clusters without $cluster_cells cells: $short"}]

# Every placed standard cell lies within reach of a cluster's centre
set centres [lmap box [dict values $boxes] {
  lassign $box x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}]
set worst 0
set worst_cell {}
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne {} && $nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set worst_um [expr {double($worst) / $dbu}]
result reach [expr {$clusters > 0 && $worst_um <= $reach_um}] \
  [format "%d cells, farthest %s at %.1f um from a cluster, limit %.1f um" $cells $worst_cell $worst_um $reach_um]

if {$failures > 0} {
  puts "check_spares: $failures check(s) failed"
  exit 1
}
puts "check_spares: every check passed"
