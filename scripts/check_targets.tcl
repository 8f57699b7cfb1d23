# Layout and scan targets of the final layout

set skip_liberty 1
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set layout_file $build_dir/final.def
if {[info exists ::env(LAYOUT_FILE)]} {
  set layout_file $::env(LAYOUT_FILE)
}
set targets_dir [file normalize $::env(TARGETS_DIR)]
file mkdir $targets_dir
set scan_doc_dir [file normalize [file join $flow_dir .. doc scan]]
if {[info exists ::env(SCAN_DOC_DIR)]} {
  set scan_doc_dir $::env(SCAN_DOC_DIR)
}
set chains_file $build_dir/scan_chains.tsv
if {[info exists ::env(CHAINS_FILE)]} {
  set chains_file $::env(CHAINS_FILE)
}

# Targets; the utilization may stray by as much as the floorplan check lets
# the placed layout stray
set slvt_max_pct 25.0
set utilization_goal 53.0
set utilization_tolerance 1.5
set channel_max 12.0
set scan_channels 16
set chain_count 64
set shift_max 800

set failures 0
set lines {}

# Report one result
proc result {name passed detail} {
  global failures lines level
  set line [format "%s %s %s: %s" $level [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
  lappend lines $line
  puts "check_targets: $line"
  flush stdout
}

proc note {text} {
  puts "check_targets: $text"
  flush stdout
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc read_lines {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

# Read the chain lengths that the stitching listed
proc listed_lengths {path kind} {
  set lengths [dict create]
  foreach line [read_lines $path] {
    if {[lindex $line 0] ne $kind} {
      continue
    }
    if {![dict exists $line length] || ![string is integer -strict [dict get $line length]]} {
      error "unparsed line in $path: [string range $line 0 80]"
    }
    dict set lengths [lindex $line 1] [dict get $line length]
  }
  if {[dict size $lengths] == 0} {
    error "no $kind lines in $path"
  }
  return $lengths
}

# Read the table that follows a header line of a scan description
proc description_table {path header columns} {
  set rows {}
  set inside 0
  foreach line [read_lines $path] {
    if {!$inside} {
      if {[regexp $header $line]} {
        set inside 1
      }
      continue
    }
    if {[string match -* [string trim $line]]} {
      continue
    }
    if {[string trim $line] eq {}} {
      if {[llength $rows] > 0} {
        break
      }
      continue
    }
    if {[llength $line] != $columns} {
      error "unparsed line in the table of $path: $line"
    }
    lappend rows $line
  }
  if {[llength $rows] == 0} {
    error "no table under '$header' in $path"
  }
  return $rows
}

# Name the edge of the die that a pin box touches
proc pin_edge {box die} {
  lassign $box x1 y1 x2 y2
  lassign $die die_x1 die_y1 die_x2 die_y2
  if {$x1 == $die_x1} {
    return west
  } elseif {$x2 == $die_x2} {
    return east
  } elseif {$y1 == $die_y1} {
    return south
  } elseif {$y2 == $die_y2} {
    return north
  }
  return inside
}

# Read the signal pins of a DEF: layer and box of each, in the layout's
# database units, with the edge that it touches
proc def_pins {path dbu} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path]
  set units {}
  set die {}
  set inside 0
  set name {}
  set pins [dict create]
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x1 die_y1 die_x2 die_y2
      if {[regexp {^PINS \d+} $line]} {
        set inside 1
      }
      continue
    }
    if {[string match "END PINS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      set special [string match "*+ SPECIAL*" $line]
      set shape {}
      continue
    }
    if {$name eq {} || $special} {
      continue
    }
    if {$shape eq {} && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      set shape [list $layer $x1 $y1 $x2 $y2]
    }
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$shape eq {} || $orient ne "N"} {
        close $channel
        error "$path: pin $name has no shape or is turned ($orient)"
      }
      lassign $shape layer x1 y1 x2 y2
      dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      set name {}
    }
  }
  close $channel
  if {$units eq {} || ![info exists die_x1] || [dict size $pins] == 0} {
    error "$path holds no units, die area or signal pins"
  }
  set result [dict create]
  set die [lmap value [list $die_x1 $die_y1 $die_x2 $die_y2] {expr {$value * $dbu / $units}}]
  dict for {name pin} $pins {
    set box [lmap value [lrange $pin 1 end] {expr {$value * $dbu / $units}}]
    dict set result $name [list [lindex $pin 0] $box [pin_edge $box $die]]
  }
  return $result
}

# List the signal pins of the loaded layout like def_pins
proc layout_pins {block} {
  set die [corners [$block getDieArea]]
  set result [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [corners $box]]
      }
    }
    if {[llength $boxes] != 1} {
      error "pin [$bterm getName] has [llength $boxes] shapes, one expected"
    }
    lassign [lindex $boxes 0] layer box
    dict set result [$bterm getName] [list $layer $box [pin_edge $box $die]]
  }
  return $result
}

# Show the first few names of a list, in parentheses
proc first_names {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set more [expr {[llength $names] > 5 ? ", ..." : ""}]
  return " ([join [lrange $names 0 4] {, }]$more)"
}

# Order the pins of each edge: west and east from south to north, south
# and north from west to east
proc edge_order {pins names} {
  set order [dict create]
  foreach edge {west east south north inside} {
    set placed {}
    foreach name $names {
      lassign [dict get $pins $name] layer box pin_edge
      if {$pin_edge eq $edge} {
        lassign $box x1 y1 x2 y2
        set along [expr {$edge in {west east} ? $y1 + $y2 : $x1 + $x2}]
        lappend placed [list $along $name]
      }
    }
    dict set order $edge [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
  }
  return $order
}

if {[catch {
  note "$level from $layout_file"
  lappend lines "$level layout $layout_file of [clock format [file mtime $layout_file] -format {%Y-%m-%d %H:%M}]"
  read_def $layout_file
  set block [ord::get_db_block]

  # Edit the layout for a failure run
  if {[info exists ::env(LAYOUT_EDIT)]} {
    note "edit the layout with $::env(LAYOUT_EDIT)"
    source $::env(LAYOUT_EDIT)
  }

  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # Sort the instances
  set logic_cells 0
  set slvt_cells 0
  set cell_area 0.0
  set macro_area 0.0
  set blocks {}
  set logic_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend blocks $inst
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    lappend logic_boxes [corners [$inst getBBox]]
  }
  if {$logic_cells == 0} {
    error "$layout_file holds no logic cells"
  }

  # Super-low threshold share of the logic cells
  set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
  result slvt_share [expr {$slvt_pct <= $slvt_max_pct}] \
    [format "%d of %d logic cells are SLVT, %.1f%%, at most %.0f%%" $slvt_cells $logic_cells $slvt_pct $slvt_max_pct]

  # Partition utilization at the final layout: cells with taps and macros
  # over the core, and the outline that the goal would give
  if {$design eq "cab_part"} {
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    result utilization [expr {abs($utilization - $utilization_goal) <= $utilization_tolerance}] \
      [format "%.1f%% of the %.1f um2 core (%.1f um2 cells with taps, %.1f um2 macros), goal %.0f%% within %.1f" \
        $utilization $core_area $cell_area $macro_area $utilization_goal $utilization_tolerance]
    set goal_core [expr {($cell_area + $macro_area) / ($utilization_goal / 100.0)}]
    set goal_height [expr {sqrt($goal_core / $core_aspect)}]
    set goal_width [expr {$goal_core / $goal_height}]
    set goal_die_width [expr {$goal_width + 2 * $core_margin}]
    set goal_die_height [expr {$goal_height + 2 * $core_margin}]
    note [format "die at %.0f%%: %.1f x %.1f um, %.1f um2, against the layout's %.1f x %.1f um, %.1f um2" \
      $utilization_goal $goal_die_width $goal_die_height [expr {$goal_die_width * $goal_die_height}] \
      [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area]
    lappend lines [format "%s die_at_goal: %.1f x %.1f um, %.1f um2 at %.0f%% (layout %.1f um2)" $level \
      $goal_die_width $goal_die_height [expr {$goal_die_width * $goal_die_height}] $utilization_goal $die_area]
  }

  # Scan channels at the ports
  foreach kind {scan_in scan_out} {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${kind}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    set bits [lsort -integer $bits]
    set expected {}
    for {set bit 0} {$bit < $scan_channels} {incr bit} {
      lappend expected $bit
    }
    result ${kind}_ports [expr {$bits eq $expected}] \
      "[llength $bits] $kind ports, $scan_channels expected (bits [lindex $bits 0] to [lindex $bits end])"
  }

  # Top: plain channels beside the partitions, between them and towards
  # the macros of the columns. A channel with rows or cells in it carries
  # logic and is listed without a limit.
  if {$design eq "cab_top"} {
    set rows [lmap row [$block getRows] {corners [$row getBBox]}]
    set seen [dict create]
    set plain_count 0
    foreach part $blocks {
      if {[[$part getMaster] getName] ne "cab_part"} {
        continue
      }
      lassign [corners [$part getBBox]] px1 py1 px2 py2
      foreach side {west east south north} {
        set nearest {}
        foreach other $blocks {
          if {$other eq $part} {
            continue
          }
          lassign [corners [$other getBBox]] ox1 oy1 ox2 oy2
          switch $side {
            west {set facing [expr {$ox2 <= $px1 && $oy1 < $py2 && $py1 < $oy2}]; set distance [expr {$px1 - $ox2}]}
            east {set facing [expr {$ox1 >= $px2 && $oy1 < $py2 && $py1 < $oy2}]; set distance [expr {$ox1 - $px2}]}
            south {set facing [expr {$oy2 <= $py1 && $ox1 < $px2 && $px1 < $ox2}]; set distance [expr {$py1 - $oy2}]}
            north {set facing [expr {$oy1 >= $py2 && $ox1 < $px2 && $px1 < $ox2}]; set distance [expr {$oy1 - $py2}]}
          }
          if {$facing && ($nearest eq {} || $distance < [lindex $nearest 1])} {
            set nearest [list $other $distance]
          }
        }
        if {$nearest eq {} || [lindex $nearest 1] <= 0} {
          continue
        }
        lassign $nearest other distance
        set pair [lsort [list [$part getName] [$other getName]]]
        if {[dict exists $seen $pair]} {
          continue
        }
        dict set seen $pair 1
        lassign [corners [$other getBBox]] ox1 oy1 ox2 oy2
        switch $side {
          west {set region [list $ox2 [expr {max($py1, $oy1)}] $px1 [expr {min($py2, $oy2)}]]}
          east {set region [list $px2 [expr {max($py1, $oy1)}] $ox1 [expr {min($py2, $oy2)}]]}
          south {set region [list [expr {max($px1, $ox1)}] $oy2 [expr {min($px2, $ox2)}] $py1]}
          north {set region [list [expr {max($px1, $ox1)}] $py2 [expr {min($px2, $ox2)}] $oy1]}
        }
        set row_count 0
        foreach row $rows {
          if {[overlaps $region $row]} {
            incr row_count
          }
        }
        set cell_count 0
        foreach box $logic_boxes {
          if {[overlaps $region $box]} {
            incr cell_count
          }
        }
        set width [expr {$distance / double($dbu)}]
        set length [expr {(($side in {west east}) ? [lindex $region 3] - [lindex $region 1] : [lindex $region 2] - [lindex $region 0]) / double($dbu)}]
        set name "[$part getName] $side to [$other getName]"
        if {$row_count == 0 && $cell_count == 0} {
          incr plain_count
          result plain_channel [expr {$width <= $channel_max}] \
            [format "%s: %.2f um wide over %.1f um, at most %.1f" $name $width $length $channel_max]
        } else {
          note [format "logic channel %s: %.2f um wide over %.1f um, %d rows and %d cells" $name $width $length $row_count $cell_count]
        }
      }
    }
    result plain_channels_found [expr {$plain_count > 0}] "$plain_count plain channels beside the partitions"

    # Chains and shift length from the scan description, held to the
    # stitching's own lists of both levels
    set segments_doc $scan_doc_dir/cab_top_segments.txt
    set chains_doc $scan_doc_dir/cab_part_chains.txt
    set table [description_table $segments_doc {^Partition\s+Chain\s+Partition\s+Segment\s+Total} 8]
    set part_table [description_table $chains_doc {^Chain\s+Length\s+Parity} 4]
    set part_listed [listed_lengths $block_build_dir/scan_chains.tsv chain]
    set top_listed [listed_lengths $chains_file segment]
    set part_lengths [dict create]
    foreach row $part_table {
      lassign $row chain length
      dict set part_lengths $chain $length
    }
    set chains [dict create]
    set observed [dict create]
    set mismatches {}
    set longest 0
    foreach row $table {
      lassign $row partition chain part_length segment total parity channel x
      foreach value [list $partition $chain $part_length $segment $total $channel] {
        if {![string is integer -strict $value]} {
          error "unparsed row in $segments_doc: $row"
        }
      }
      dict set chains "$partition,$chain" $total
      dict lappend observed $channel "$partition,$chain"
      set longest [expr {max($longest, $total)}]
      if {$total != $part_length + $segment} {
        lappend mismatches "chain ($partition, $chain) totals $total, not $part_length + $segment"
      }
      if {![dict exists $part_lengths $chain] || [dict get $part_lengths $chain] != $part_length} {
        lappend mismatches "chain ($partition, $chain) names a partition chain of $part_length, $chains_doc another"
      }
      if {![dict exists $part_listed $chain] || [dict get $part_listed $chain] != $part_length} {
        lappend mismatches "chain ($partition, $chain) names a partition chain of $part_length, the partition's layout another"
      }
      if {![dict exists $top_listed "$partition,$chain"] || [dict get $top_listed "$partition,$chain"] != $segment} {
        lappend mismatches "chain ($partition, $chain) names a segment of $segment, the top's layout another"
      }
    }
    foreach mismatch [lrange $mismatches 0 4] {
      note "description: $mismatch"
    }
    result scan_description [expr {[llength $mismatches] == 0}] \
      "rows of $segments_doc that differ from the chain lists of the layouts: [llength $mismatches]"
    set complete [expr {[dict size $chains] == $chain_count && [dict size $top_listed] == $chain_count}]
    result scan_chains $complete "[dict size $chains] chains described, [dict size $top_listed] stitched, $chain_count expected"
    set channels_ok [expr {[dict size $observed] == $scan_channels}]
    dict for {channel members} $observed {
      if {$channel < 0 || $channel >= $scan_channels || [llength $members] != $chain_count / $scan_channels} {
        set channels_ok 0
      }
    }
    result scan_out_channels $channels_ok \
      "[dict size $observed] channels observe [expr {$chain_count / $scan_channels}] chains each, $scan_channels expected"

    # Shift cycles a load: the longest chain as stitched, and the mask bits
    # that load through the same channels, one a chain
    set stitched_longest 0
    dict for {name segment} $top_listed {
      set chain [lindex [split $name ,] 1]
      if {![dict exists $part_listed $chain]} {
        error "segment $name follows partition chain $chain, which the partition's list lacks"
      }
      set stitched_longest [expr {max($stitched_longest, [dict get $part_listed $chain] + $segment)}]
    }
    set mask_cycles [expr {($chain_count + $scan_channels - 1) / $scan_channels}]
    set load [expr {$stitched_longest + $mask_cycles}]
    result shift_cycles [expr {$load <= $shift_max}] \
      "$load cycles a load ($stitched_longest for the longest stitched chain, $longest as described, and $mask_cycles for the masks), at most $shift_max"

    # Signal pins kept from the released layout: names, layers, edges,
    # order along each edge and places
    if {[info exists ::env(KEPT_PINS_DEF)]} {
      set kept_file $::env(KEPT_PINS_DEF)
      lappend lines "$level kept pins of $kept_file of [clock format [file mtime $kept_file] -format {%Y-%m-%d %H:%M}]"
      set kept [def_pins $kept_file $dbu]
      set pins [layout_pins $block]
      set common {}
      set missing {}
      set extra {}
      foreach name [lsort [dict keys $kept]] {
        if {[dict exists $pins $name]} {
          lappend common $name
        } else {
          lappend missing $name
        }
      }
      foreach name [lsort [dict keys $pins]] {
        if {![dict exists $kept $name]} {
          lappend extra $name
        }
      }
      result kept_pin_names [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
        "[dict size $pins] signal pins, [dict size $kept] in $kept_file, missing [llength $missing][first_names $missing], added [llength $extra][first_names $extra]"
      set layer_moves {}
      set edge_moves {}
      set place_moves {}
      set departure 0
      foreach name $common {
        lassign [dict get $kept $name] kept_layer kept_box kept_edge
        lassign [dict get $pins $name] layer box edge
        if {$layer ne $kept_layer} {
          lappend layer_moves "$name $kept_layer to $layer"
        }
        if {$edge ne $kept_edge} {
          lappend edge_moves "$name $kept_edge to $edge"
        }
        if {$box ne $kept_box} {
          lappend place_moves $name
          foreach value $box kept_value $kept_box {
            set departure [expr {max($departure, abs($value - $kept_value))}]
          }
        }
      }
      result kept_pin_layers [expr {[llength $layer_moves] == 0}] \
        "[llength $layer_moves] of [llength $common] pins on another layer[first_names $layer_moves]"
      result kept_pin_edges [expr {[llength $edge_moves] == 0}] \
        "[llength $edge_moves] of [llength $common] pins on another edge[first_names $edge_moves]"
      set kept_order [edge_order $kept $common]
      set order [edge_order $pins $common]
      set order_moves {}
      set edge_counts {}
      foreach edge {west east south north inside} {
        set count [llength [dict get $order $edge]]
        if {$count > 0} {
          lappend edge_counts "$count $edge"
        }
        if {[dict get $order $edge] ne [dict get $kept_order $edge]} {
          foreach name [dict get $order $edge] kept_name [dict get $kept_order $edge] {
            if {$name ne $kept_name} {
              lappend order_moves "$edge: $name where $kept_file has $kept_name"
              break
            }
          }
        }
      }
      result kept_pin_order [expr {[llength $order_moves] == 0}] \
        "pins along each edge ([join $edge_counts {, }]) against $kept_file, edges in another order [llength $order_moves][first_names $order_moves]"
      result kept_pin_places [expr {[llength $place_moves] == 0}] \
        [format "%d of %d pins elsewhere or of another size%s, largest departure %.3f um" \
          [llength $place_moves] [llength $common] [first_names $place_moves] [expr {$departure / double($dbu)}]]
    }
  }
} message]} {
  note "FAIL $message"
  exit 1
}

# Summary
set channel [open $targets_dir/$level.txt w]
foreach line $lines {
  puts $channel $line
}
puts $channel "$level [expr {$failures == 0 ? "PASSED" : "FAILED on $failures targets"}]"
close $channel
if {$failures > 0} {
  note "$level FAILED on $failures targets"
  exit 1
}
note "$level passed"
