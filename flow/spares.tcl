# Spare cell clusters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of one cluster by row, bottom up, with its two tie cells. A
# cluster is 2.7 um wide, so that it fits the top's narrow channels too.
# Gates of 4 inputs serve as 3-input gates, with one input tied.
set spare_rows {
  {SDFHx1 SDFHx1}
  {NAND4xp75 NOR4xp75 AO22x1 XOR2x1}
  {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx2 TIEHIx1 TIELOx1}
}

# Inputs tied high; all others are tied low
set spare_high_kinds {NAND2x1 NAND4xp75 INVx1 AO22x1}

# Take the level's most common threshold voltage
set vt_counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set spare_vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $vt_counts] 0]

proc spare_master {kind} {
  global spare_vt
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "Spare cell ${kind}_ASAP7_75t_$spare_vt is not in the library"
  }
  return $master
}

# Cluster footprint: the widest of its rows
set cluster_width 0
set cluster_cells 0
foreach kinds $spare_rows {
  set width 0
  foreach kind $kinds {
    incr width [[spare_master $kind] getWidth]
    incr cluster_cells
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [llength $spare_rows]

# Free spans at each row height: the rows less their fixed cells. Rows cut
# by macros stand side by side at one height.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed [expr {$y - ($y - [$core yMin]) % $row_height}] [list [$box xMin] [$box xMax]]
  }
}
set levels [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked {}
  if {[dict exists $fixed [$box yMin]]} {
    set blocked [dict get $fixed [$box yMin]]
  }
  set x [$box xMin]
  foreach item [lsort -integer -index 0 $blocked] {
    lassign $item low high
    if {$low >= [$box xMax]} {
      break
    }
    if {$low > $x} {
      dict lappend levels [$box yMin] [list $x $low]
    }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$box xMax]} {
    dict lappend levels [$box yMin] [list $x [$box xMax]]
  }
  dict set orients [$box yMin] [$row getOrient]
}
set level_ys [lsort -integer [dict keys $levels]]
set origin [$core xMin]

# Free spans common to a cluster's rows, from the row at y up
proc common_spans {y} {
  global levels row_height cluster_height
  set spans {}
  if {[dict exists $levels $y]} {
    set spans [dict get $levels $y]
  }
  for {set i 1} {$i < $cluster_height} {incr i} {
    set above [expr {$y + $i * $row_height}]
    if {![dict exists $levels $above]} {
      return {}
    }
    set common {}
    foreach a $spans {
      foreach b [dict get $levels $above] {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$high > $low} {
          lappend common [list $low $high]
        }
      }
    }
    set spans $common
  }
  return $spans
}

# Find the free place for a cluster nearest to a point, as its lower left
proc nearest_spot {x y} {
  global level_ys cluster_width cluster_height row_height site_width origin
  set best {}
  foreach base $level_ys {
    set dy [expr {abs($base + $cluster_height * $row_height / 2 - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} {
      continue
    }
    foreach span [common_spans $base] {
      lassign $span start end
      if {$end - $start < $cluster_width} {
        continue
      }
      set left [expr {min(max($x - $cluster_width / 2, $start), $end - $cluster_width)}]
      set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$left < $start || $left + $cluster_width > $end} {
        continue
      }
      set cost [expr {$dy + abs($left + $cluster_width / 2 - $x)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $left $base]
      }
    }
  }
  return $best
}

# Take a cluster's place out of its rows
proc claim_spot {left base} {
  global levels row_height cluster_height cluster_width
  for {set i 0} {$i < $cluster_height} {incr i} {
    set y [expr {$base + $i * $row_height}]
    set kept {}
    foreach span [dict get $levels $y] {
      lassign $span start end
      if {$left >= $start && $left + $cluster_width <= $end} {
        if {$left > $start} {
          lappend kept [list $start $left]
        }
        if {$left + $cluster_width < $end} {
          lappend kept [list [expr {$left + $cluster_width}] $end]
        }
      } else {
        lappend kept $span
      }
    }
    dict set levels $y $kept
  }
}

proc cluster_centre {cluster} {
  global cluster_width cluster_height row_height
  lassign $cluster left base
  return [list [expr {$left + $cluster_width / 2}] [expr {$base + $cluster_height * $row_height / 2}]]
}

# Grid nodes over a box, at most a pitch apart
proc grid_nodes {x_min y_min x_max y_max pitch} {
  set columns [expr {max(1, int(ceil(($x_max - $x_min) / double($pitch))))}]
  set lines [expr {max(1, int(ceil(($y_max - $y_min) / double($pitch))))}]
  set nodes {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      lappend nodes [list [expr {round($x_min + ($i + 0.5) * ($x_max - $x_min) / $columns)}] \
        [expr {round($y_min + ($j + 0.5) * ($y_max - $y_min) / $lines)}]]
    }
  }
  return $nodes
}

# Grid over the core, and a finer one over the cells that
# spare_dense_cells names
set pitch [expr {$spare_pitch_um * $dbu}]
set targets [grid_nodes [$core xMin] [$core yMin] [$core xMax] [$core yMax] $pitch]
set dense_nodes {}
if {[info exists spare_dense_cells]} {
  set box {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $spare_dense_cells {
      if {[string match $pattern $name]} {
        set inst_box [$inst getBBox]
        lassign [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]] x0 y0 x1 y1
        if {$box ne {}} {
          lassign $box bx0 by0 bx1 by1
          set x0 [expr {min($x0, $bx0)}]
          set y0 [expr {min($y0, $by0)}]
          set x1 [expr {max($x1, $bx1)}]
          set y1 [expr {max($y1, $by1)}]
        }
        set box [list $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$box eq {}} {
    error "No cell matches spare_dense_cells $spare_dense_cells"
  }
  set dense_nodes [grid_nodes {*}$box [expr {$spare_dense_pitch_um * $dbu}]]
  puts [format "Spares: finer grid over %.1f %.1f %.1f %.1f um" {*}[lmap v $box {expr {double($v) / $dbu}}]]
}

# Place a cluster on each node that lies over rows. A node over a macro is
# dropped unless rows lie within a quarter pitch, and the clusters added
# for reach below cover the rows around the macros.
set clusters {}
foreach node [concat $dense_nodes $targets] {
  lassign $node x y
  set spot [nearest_spot $x $y]
  if {$spot eq {} || [lindex $spot 0] > $pitch / 4} {
    continue
  }
  claim_spot {*}[lrange $spot 1 2]
  lappend clusters [lrange $spot 1 2]
}
set grid_clusters [llength $clusters]

# Sample points over the free rows, and the distance from each to the
# nearest cluster's centre
set samples {}
set step [expr {2 * $dbu}]
for {set i 0} {$i < [llength $level_ys]} {incr i 8} {
  set y [lindex $level_ys $i]
  foreach span [dict get $levels $y] {
    lassign $span start end
    for {set x $start} {$x < $end} {incr x $step} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
    lappend samples [list $end [expr {$y + $row_height / 2}]]
  }
}
set nearest [lrepeat [llength $samples] {}]
proc note_cluster {cluster} {
  global samples nearest
  lassign [cluster_centre $cluster] cx cy
  set i 0
  foreach point $samples d $nearest {
    set here [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    if {$d eq {} || $here < $d} {
      lset nearest $i $here
    }
    incr i
  }
}
proc farthest_sample {} {
  global samples nearest
  set worst {}
  foreach point $samples d $nearest {
    if {$worst eq {} || $d > [lindex $worst 0]} {
      set worst [list $d {*}$point]
    }
  }
  return $worst
}
foreach cluster $clusters {
  note_cluster $cluster
}

# Add a cluster beside the farthest point until every row lies within reach
set reach [expr {$spare_repair_reach_um * $dbu}]
while {1} {
  lassign [farthest_sample] distance x y
  if {$distance <= $reach} {
    break
  }
  set spot [nearest_spot $x $y]
  if {$spot eq {} || [lindex $spot 0] >= $distance} {
    error "No room for a spare cluster within reach of [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  claim_spot {*}[lrange $spot 1 2]
  lappend clusters [lrange $spot 1 2]
  note_cluster [lrange $spot 1 2]
}
set added [expr {[llength $clusters] - $grid_clusters}]

# Clock and scan enable of the spare flops
if {[info exists spare_clock_port]} {
  set spare_clock_net [[$block findBTerm $spare_clock_port] getNet]
} else {
  lassign $spare_clock_pin inst_name pin_name
  set spare_clock_net NULL
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $inst_name} {
      set spare_clock_net [[$inst findITerm $pin_name] getNet]
    }
  }
  if {$spare_clock_net eq "NULL"} {
    error "Spare clock pin $spare_clock_pin is not in the design or has no net"
  }
}
set spare_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Create the clusters, fixed, gates and ties dont_touch, gate inputs tied
# and outputs open. The flops stay free of dont_touch, which the tree
# builder refuses, and take the clock and scan enable.
set number 0
set spare_area 0
foreach cluster [lsort -integer -index 0 [lsort -integer -index 1 $clusters]] {
  lassign $cluster left base
  set high_net [odb::dbNet_create $block spare_${number}_high]
  set low_net [odb::dbNet_create $block spare_${number}_low]
  set counts [dict create]
  set y $base
  foreach kinds $spare_rows {
    set x $left
    foreach kind $kinds {
      set master [spare_master $kind]
      set suffix [string tolower [regsub {x[0-9p]+$} $kind {}]]
      dict incr counts $suffix
      set index [dict get $counts $suffix]
      set inst [odb::dbInst_create $block $master spare_${number}_${suffix}_[expr {$index - 1}]]
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
      if {$kind eq "TIEHIx1"} {
        [$inst findITerm H] connect $high_net
      } elseif {$kind eq "TIELOx1"} {
        [$inst findITerm L] connect $low_net
      } elseif {$kind eq "SDFHx1"} {
        [$inst findITerm CLK] connect $spare_clock_net
        [$inst findITerm SE] connect $spare_enable_net
        [$inst findITerm D] connect $low_net
        [$inst findITerm SI] connect $low_net
        continue
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [expr {$kind in $spare_high_kinds ? $high_net : $low_net}]
          }
        }
      }
      $inst setDoNotTouch 1
    }
    incr y $row_height
  }
  incr number
}
global_connect

# Report the clusters and the farthest row point from them
lassign [farthest_sample] distance
set report [open $report_dir/place_spares.rpt w]
puts $report "spare_clusters $number"
puts $report "spare_clusters_added_for_reach $added"
puts $report "spare_cells [expr {$number * $cluster_cells}]"
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report "spare_vt $spare_vt"
puts $report [format "spare_reach_um %.1f" [expr {double($distance) / $dbu}]]
foreach cluster [lsort -integer -index 0 [lsort -integer -index 1 $clusters]] {
  puts $report [format "cluster %.2f %.2f" {*}[lmap v [cluster_centre $cluster] {expr {double($v) / $dbu}}]]
}
close $report
puts "Spares: $number clusters ($added for reach), [format %.1f $spare_area] um2, farthest row point [format %.1f [expr {double($distance) / $dbu}]] um"
