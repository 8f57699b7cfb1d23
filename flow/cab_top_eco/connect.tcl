# ECO clock and scan connections

set skip_liberty 1
source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/cab_top_eco/changes.tcl

read_db $build_dir/eco_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_repeater {inst} {
  return [string match {[BI][UN][FV]*} [[$inst getMaster] getName]]
}

# Read the released cells
set released [read_released_cells]

# Find the new registers and clock gates
set new_flops {}
set new_gates {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend new_gates $inst
  } else {
    lappend new_flops $inst
  }
}
puts "ECO connections: [llength $new_flops] new flops, [llength $new_gates] new clock gates"

# Clock connections

# Find the net at the top of a clock branch: up through the tree's buffers
# to a clock gate's output or a port
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Find the leaves below a clock source, down through buffers only: each net
# that clocks registers and no clock gate or macro, with the places of its
# driver and registers and the count of its registers
proc clock_leaves {source} {
  set leaves {}
  set pending [list $source]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set points {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        lappend points [centre $inst]
      } elseif {[is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend points [centre $inst]
      } else {
        incr others
      }
    }
    if {[llength $points] > 1 && $others == 0} {
      lappend leaves [list $net $points [expr {[llength $points] - 1}]]
    }
  }
  return $leaves
}

# Distance from a place to the nearest of some places
proc nearest_distance {here points} {
  return [tcl::mathfunc::min {*}[lmap point $points {distance $here $point}]]
}

# Take the new registers and clock gates off the tree, noting the branch
# that each belongs to, so that the leaves show only the released load
set sources [dict create]
foreach inst [concat $new_gates $new_flops] {
  set pin [$inst findITerm CLK]
  dict set sources [$inst getName] [clock_source [$pin getNet]]
  $pin disconnect
}
set branch_leaves [dict create]
foreach source [lsort -unique [dict values $sources]] {
  dict set branch_leaves $source [clock_leaves $source]
}

# Hang each on the nearest leaf of its branch that has room. A leaf has
# room while it clocks no more registers than the fullest leaf that the
# tree builder made on that branch, and has taken fewer new registers than
# clock_leaf_new_max. A leaf with few registers can be long, and one that
# took 59 new flops spread over the egress broke the clock slew limit.
# Where no leaf with room lies within
# reach, a copy of the nearest leaf's buffer is put beside the register, on
# that buffer's input net, and takes the new registers around it. Loading
# the leaves beside the egress control with all its new flops made them 33
# ps late. A branch without buffers is its own leaf. New clock gates come
# first, so that their registers find them.
set leaf_sinks [dict create]
set leaf_new [dict create]
set leaf_copies {}
set clock_report {}
foreach inst [concat $new_gates $new_flops] {
  set source [dict get $sources [$inst getName]]
  set leaves [dict get $branch_leaves $source]
  set here [centre $inst]
  if {[llength $leaves] == 0} {
    set leaves [list [list $source [list $here] 0]]
    dict set branch_leaves $source $leaves
  }
  set room [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 2}]]
  set best {}
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf net points count
    if {[dict exists $leaf_sinks [$net getName]]} {
      set count [dict get $leaf_sinks [$net getName]]
    }
    set added 0
    if {[dict exists $leaf_new [$net getName]]} {
      set added [dict get $leaf_new [$net getName]]
    }
    set length [nearest_distance $here $points]
    if {$nearest eq {} || $length < $nearest_length} {
      set nearest $net
      set nearest_length $length
    }
    if {$count <= $room && $added < $clock_leaf_new_max && ($best eq {} || $length < $best_length)} {
      set best $net
      set best_length $length
      set best_count $count
    }
  }
  if {[llength $leaves] > 1 && ($best eq {} || $best_length > $clock_leaf_reach * $dbu)} {
    set driver [[$nearest getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [$driver getMaster] "clock_eco_leaf_[llength $leaf_copies]"]
    $copy setLocation {*}$here
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set best [odb::dbNet_create $block "clknet_eco_leaf_[llength $leaf_copies]"]
    $best setSigType CLOCK
    [$copy findITerm Y] connect $best
    lappend leaf_copies $copy
    dict lappend branch_leaves $source [list $best [list $here] 0]
    set best_length 0
    set best_count 0
    lappend clock_report [format "clock_buffer %s %s beside %s on %s" [$copy getName] [[$driver getMaster] getName] [$driver getName] [[[$driver findITerm A] getNet] getName]]
  }
  [$inst findITerm CLK] connect $best
  dict set leaf_sinks [$best getName] [expr {$best_count + 1}]
  dict incr leaf_new [$best getName]
  lappend clock_report [format "clock %s %s source %s %.1f um" [plain_name $inst] [$best getName] [$source getName] [expr {double($best_length) / $dbu}]]
}

# Legalize the leaf copies beside their registers, everything else locked
if {[llength $leaf_copies] > 0} {
  global_connect
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $leaf_copies} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
}

# Scan enable: each new flop takes the enable net of the nearest released
# chained flop
set released_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend released_flops [list [centre $inst] [[$inst findITerm SE] getNet]]
  }
}
foreach inst $new_flops {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "New flop [plain_name $inst] is no scan flop"
  }
  set here [centre $inst]
  set best {}
  foreach item $released_flops {
    set length [distance $here [lindex $item 0]]
    if {$best eq {} || $length < $best_length} {
      set best [lindex $item 1]
      set best_length $length
    }
  }
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $best
}

# Scan chains

# Find the flops whose D input an SRAM read reaches through logic alone
set captured [dict create]
set visited [dict create]
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lreplace $nets end end]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      if {[[$sink getMTerm] getName] eq "D"} {
        dict set captured [$inst getName] 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Read the partition's chain lengths and the released segments
set part_length [dict create]
set channel [open $build_dir/../cab_part/scan_chains.tsv]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[lindex $line 0] eq "chain"} {
    dict set part_length [dict get $line chain] [dict get $line length]
  }
}
close $channel
set segments {}
set left_out {}
set channel [open $release_dir/scan_chains.tsv]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[lindex $line 0] eq "segment"} {
    lappend segments $line
  } elseif {[lindex $line 0] eq "left_out"} {
    lappend left_out $line
  }
}
close $channel

# Lay out each segment as its start pin and its flops, with their places
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain_name $inst] $inst
}
set released_shift 0
foreach record $segments {
  set key [dict get $record segment]
  set p [dict get $record partition]
  set c [dict get $record chain]
  set pin [[$block findInst u_part$p] findITerm "scan_out\[$c\]"]
  set box [$pin getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set members [list {}]
  set points [list $start]
  foreach name [dict get $record flops] {
    if {[dict exists $by_name $name]} {
      set inst [dict get $by_name $name]
      lappend members $inst
      lappend points [centre $inst]
    }
  }
  dict set chain_members $key $members
  dict set chain_points $key $points
  dict set chain_x $key [dict get $record x]
  dict set chain_total $key [expr {[dict get $part_length $c] + [llength $members] - 1}]
  set released_shift [expr {max($released_shift, [dict get $part_length $c] + [dict get $record length])}]
}
set shift_cap [expr {min($released_shift + $scan_growth_limit, $shift_limit)}]

# Take the new flops in a serpentine over columns of the placement, as the
# released stitching did
set column_width [expr {round(4.32 * $dbu)}]
set core_left [[$block getCoreArea] xMin]
set keyed {}
foreach inst $new_flops {
  lassign [centre $inst] x y
  set column [expr {($x - $core_left) / $column_width}]
  lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

# Put each new flop into the link of its own class where it adds the least
# scan wire, ahead of a chain flop, in a segment whose load stays within the
# bound
set added_wire 0
foreach inst $ordered {
  set here [centre $inst]
  set x_class [dict exists $captured [$inst getName]]
  set best {}
  dict for {key points} $chain_points {
    if {[dict get $chain_x $key] != $x_class || [dict get $chain_total $key] >= $shift_cap} {
      continue
    }
    for {set k 1} {$k < [llength $points]} {incr k} {
      set before [lindex $points [expr {$k - 1}]]
      set after [lindex $points $k]
      set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $key $k]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "No segment has room for [plain_name $inst] within $shift_cap shift cycles"
  }
  lassign $best key k
  dict set chain_points $key [linsert [dict get $chain_points $key] $k $here]
  dict set chain_members $key [linsert [dict get $chain_members $key] $k $inst]
  dict incr chain_total $key
  incr added_wire $best_cost
}

# Stitch each run of new flops ahead of the chain flop that follows it. The
# run takes that flop's scan input net, so the released link's hold buffers
# stay on the way into the run.
set new_names [dict create]
foreach inst $new_flops {
  dict set new_names [$inst getName] 1
}
set joined {}
dict for {key members} $chain_members {
  set run {}
  set place 0
  foreach inst [lrange $members 1 end] {
    incr place
    if {[dict exists $new_names [$inst getName]]} {
      lappend run $inst
      lappend joined [list [plain_name $inst] $key $place]
      continue
    }
    if {[llength $run] > 0} {
      set scan_input [$inst findITerm SI]
      set net [$scan_input getNet]
      foreach flop $run {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_eco_[$flop getId]"]
          [$flop findITerm QN] connect $net
        }
      }
      $scan_input disconnect
      $scan_input connect $net
      set run {}
    }
  }
}

# Chain list of the ECO layout, in the released form
set channel [open $build_dir/scan_chains.tsv w]
set shift_cycles 0
foreach record $segments {
  set key [dict get $record segment]
  set names [lmap inst [lrange [dict get $chain_members $key] 1 end] {plain_name $inst}]
  dict set record length [llength $names]
  dict set record flops $names
  puts $channel $record
  set shift_cycles [expr {max($shift_cycles, [dict get $chain_total $key])}]
}
foreach record $left_out {
  puts $channel $record
}
close $channel

# Report
set report [open $report_dir/eco_connect.rpt w]
puts $report "new_flops [llength $new_flops]"
puts $report "new_clock_gates [llength $new_gates]"
puts $report "scan_shift_cycles_released $released_shift"
puts $report "scan_shift_cycles $shift_cycles"
puts $report [format "scan_wire_added_um %.0f" [expr {double($added_wire) / $dbu}]]
set counts [dict create]
foreach item $joined {
  dict incr counts [lindex $item 1]
}
dict for {key count} $counts {
  puts $report "segment $key new_flops $count total [dict get $chain_total $key]"
}
foreach item $joined {
  puts $report "joined [lindex $item 0] segment [lindex $item 1] place [lindex $item 2]"
}
foreach line $clock_report {
  puts $report $line
}
close $report
puts "ECO scan: [llength $joined] new flops on [dict size $counts] segments, $shift_cycles shift cycles a load (released $released_shift)"

write_db $build_dir/eco_connect.odb
