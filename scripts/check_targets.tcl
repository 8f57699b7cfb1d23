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

if {[catch {
  note "$level from $layout_file"
  lappend lines "$level layout $layout_file of [clock format [file mtime $layout_file] -format {%Y-%m-%d %H:%M}]"
  read_def $layout_file
  set block [ord::get_db_block]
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
