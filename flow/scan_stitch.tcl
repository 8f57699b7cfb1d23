# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of the partition, the last three for flops that capture SRAM data
set chain_count 16
set x_chains {13 14 15}
set shift_limit 800

# The ring counter makes the shift clocks, the compactor's masks must
# hold through the shift, and the read hold flags must be set by it, so
# none of them joins a chain.
set unchained_reasons [list \
  {*u_clock_ctrl*ring*} "ring counter, makes the shift clocks" \
  {*u_scan_compactor*mask*} "compactor mask, holds through the shift" \
  {*read_hold*} "read hold flag, set by the shift"]

# Columns of the serpentine over the placement
set column_width [expr {round(4.32 * $dbu)}]

# Description files
# They go to the build folder; make scan-doc copies them into the documents.
set scan_doc_dir $build_dir/scan
if {[info exists ::env(SCAN_DOC_DIR)]} {
  set scan_doc_dir [file normalize $::env(SCAN_DOC_DIR)]
}
file mkdir $scan_doc_dir

# Name sequential cells and blocks, where a cone stops
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Centre of a box
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Name as the netlist's user reads it
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Find the flops whose D input a combinational cone from an SRAM output
# reaches. An unknown read word lands in exactly these flops at capture.
proc sram_capture_flops {block macro_masters} {
  set captured [dict create]
  set visited [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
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
      if {[is_sequential [$inst getMaster]]} {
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
  return $captured
}

# Order flops in a serpentine over columns of the placement, up one
# column and down the next
proc serpentine {flops column_width origin} {
  set keyed {}
  foreach flop $flops {
    lassign [box_centre [$flop getBBox]] x y
    set column [expr {($x - $origin) / $column_width}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut an ordered list into pieces whose lengths differ by one at most
proc cut {flops count} {
  set pieces {}
  set total [llength $flops]
  set first 0
  for {set i 0} {$i < $count} {incr i} {
    set last [expr {($i + 1) * $total / $count}]
    lappend pieces [lrange $flops $first [expr {$last - 1}]]
    set first $last
  }
  return $pieces
}

# Give each target (start and end point) one piece, cheapest first, and
# then swap pairs while that shortens the wires to the ends. Each piece is
# turned so that its ends lie nearer the target's.
proc assign_pieces {pieces starts ends} {
  set count [llength $pieces]
  set options {}
  for {set i 0} {$i < $count} {incr i} {
    set piece [lindex $pieces $i]
    set head [box_centre [[lindex $piece 0] getBBox]]
    set tail [box_centre [[lindex $piece end] getBBox]]
    for {set j 0} {$j < $count} {incr j} {
      set start [lindex $starts $j]
      set end [lindex $ends $j]
      set forward [expr {[distance $start $head] + [distance $tail $end]}]
      set backward [expr {[distance $start $tail] + [distance $head $end]}]
      if {$forward <= $backward} {
        set cost($i,$j) [list $forward 0]
      } else {
        set cost($i,$j) [list $backward 1]
      }
      lappend options [list [lindex $cost($i,$j) 0] $i $j]
    }
  }

  # Greedy start
  set taken [dict create]
  foreach option [lsort -integer -index 0 $options] {
    lassign $option - i j
    if {[dict exists $taken $i] || [info exists piece_of($j)]} {
      continue
    }
    set piece_of($j) $i
    dict set taken $i 1
  }

  # Pair swaps
  set improved 1
  while {$improved} {
    set improved 0
    for {set a 0} {$a < $count} {incr a} {
      for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        set i $piece_of($a)
        set k $piece_of($b)
        set now [expr {[lindex $cost($i,$a) 0] + [lindex $cost($k,$b) 0]}]
        set swapped [expr {[lindex $cost($k,$a) 0] + [lindex $cost($i,$b) 0]}]
        if {$swapped < $now} {
          set piece_of($a) $k
          set piece_of($b) $i
          set improved 1
        }
      }
    }
  }

  set result {}
  for {set j 0} {$j < $count} {incr j} {
    set i $piece_of($j)
    set piece [lindex $pieces $i]
    if {[lindex $cost($i,$j) 1]} {
      set piece [lreverse $piece]
    }
    lappend result $piece
  }
  return $result
}

# Put each synchronizer's last stage right behind its first stage, so
# that the first stage feeds nothing but the next one
proc pair_synchronizers {flops partners} {
  set result {}
  foreach flop $flops {
    lappend result $flop
    if {[dict exists $partners [$flop getName]]} {
      lappend result [dict get $partners [$flop getName]]
    }
  }
  return $result
}

# Link SI of each flop to the previous output, starting from a net, and
# return the last output net
proc stitch {block net flops} {
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[llength [$block getNets]]"]
      $output connect $net
    }
  }
  return $net
}

# Sort the flops: chained, or off the chains with a reason
set chained {}
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_sequential $master] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set reason {}
  foreach {pattern why} $unchained_reasons {
    if {[string match $pattern [$inst getName]]} {
      set reason $why
    }
  }
  if {$reason eq {} && ![string match SDFH* [$master getName]]} {
    set reason "no scan flop"
  }
  if {$reason eq {}} {
    lappend chained $inst
  } else {
    lappend left_out [list $inst $reason]
  }
}

# Take the synchronizers' last stages out of the ordering
set partners [dict create]
set chained_names [dict create]
foreach flop $chained {
  dict set chained_names [$flop getName] $flop
}
foreach flop $chained {
  set name [$flop getName]
  if {[string match *sync_first* $name]} {
    set partner_name [string map {sync_first sync_last} $name]
    if {![dict exists $chained_names $partner_name]} {
      error "Synchronizer $name has no chained last stage"
    }
    dict set partners $name [dict get $chained_names $partner_name]
  }
}
set partner_names [dict create]
foreach partner [dict values $partners] {
  dict set partner_names [$partner getName] 1
}

# Split the flops by what they capture
set captures_sram [sram_capture_flops $block $macro_masters]
set x_flops {}
set plain_flops {}
foreach flop $chained {
  if {[dict exists $partner_names [$flop getName]]} {
    continue
  }
  if {[dict exists $captures_sram [$flop getName]]} {
    lappend x_flops $flop
  } else {
    lappend plain_flops $flop
  }
}
set core_left [[$block getCoreArea] xMin]
puts "Scan: [llength $chained] flops to chain, [llength $x_flops] capture SRAM data, [llength $left_out] left out"

# Partition chains
if {$design eq "cab_part"} {
  set plain_chains {}
  for {set c 0} {$c < $chain_count} {incr c} {
    if {$c ni $x_chains} {
      lappend plain_chains $c
    }
  }

  # Order each class by location and give every chain its piece
  set order [dict create]
  set chain_start [dict create]
  set chain_end [dict create]
  foreach {class chains flops} [list plain $plain_chains $plain_flops x $x_chains $x_flops] {
    set starts {}
    set ends {}
    foreach c $chains {
      lappend starts [box_centre [[$block findBTerm "scan_in\[$c\]"] getBBox]]
      lappend ends [box_centre [[$block findBTerm "scan_out\[$c\]"] getBBox]]
    }
    set pieces [cut [serpentine $flops $column_width $core_left] [llength $chains]]
    foreach c $chains piece [assign_pieces $pieces $starts $ends] start $starts end $ends {
      dict set order $c [pair_synchronizers $piece $partners]
      dict set chain_start $c $start
      dict set chain_end $c $end
    }
  }

  # Stitch from scan_in to scan_out. The port's tie from the RTL is cut
  # and its buffer takes the chain's last output instead.
  for {set c 0} {$c < $chain_count} {incr c} {
    set flops [dict get $order $c]
    set last_net [stitch $block [[$block findBTerm "scan_in\[$c\]"] getNet] $flops]
    set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
    set driver {}
    set tie_net NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $last_net
    } else {
      if {$driver ne {}} {
        set tie_net $port_net
        $driver disconnect
      }
      [$block findBTerm "scan_out\[$c\]"] connect $last_net
    }

    # Remove the tie cell once nothing reads it
    if {$tie_net ne "NULL"} {
      set readers 0
      set tie_cells {}
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr readers
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend tie_cells [$iterm getInst]
        }
      }
      if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
        foreach tie $tie_cells {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }

  # Chain list for the top and the checks
  set channel [open $build_dir/scan_chains.tsv w]
  for {set c 0} {$c < $chain_count} {incr c} {
    set names {}
    foreach flop [dict get $order $c] {
      lappend names [plain_name $flop]
    }
    puts $channel [list chain $c x [expr {$c in $x_chains}] length [llength $names] flops $names]
  }
  foreach item $left_out {
    puts $channel [list left_out [plain_name [lindex $item 0]] reason [lindex $item 1]]
  }
  close $channel
}

# Top segments, one behind each partition chain
if {$design eq "cab_top"} {

  # Read the partition's chains
  set part_file $block_build_dir/scan_chains.tsv
  if {![file exists $part_file]} {
    error "Partition chains are missing: $part_file"
  }
  set part_length [dict create]
  set channel [open $part_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      dict set part_length [dict get $line chain] [dict get $line length]
    }
  }
  close $channel

  # Find each segment's ends and the compactor inputs that take it
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_part(\d+)$} [$inst getName] -> p]} {
      lappend partitions $p
    }
  }
  set partitions [lsort -integer $partitions]
  set segment_sinks [dict create]
  set segment_start [dict create]
  set segment_end [dict create]
  set segment_net [dict create]
  foreach p $partitions {
    set part [$block findInst u_part$p]
    for {set c 0} {$c < $chain_count} {incr c} {
      set pin [$part findITerm "scan_out\[$c\]"]
      set net [$pin getNet]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] == 0} {
        error "u_part$p scan_out\[$c\] reaches no compactor input"
      }
      dict set segment_net $p,$c $net
      dict set segment_sinks $p,$c $sinks
      dict set segment_start $p,$c [box_centre [$pin getBBox]]
      dict set segment_end $p,$c [box_centre [[[lindex $sinks 0] getInst] getBBox]]
    }
  }

  # Order each class by location and give every segment its piece. The
  # SRAM read registers go behind the partitions' X chains.
  set order [dict create]
  set chain_start [dict create]
  set chain_end [dict create]
  foreach {class flops} [list plain $plain_flops x $x_flops] {
    set segments {}
    set starts {}
    set ends {}
    foreach p $partitions {
      for {set c 0} {$c < $chain_count} {incr c} {
        if {($c in $x_chains) == ($class eq "x")} {
          lappend segments $p,$c
          lappend starts [dict get $segment_start $p,$c]
          lappend ends [dict get $segment_end $p,$c]
        }
      }
    }
    set pieces [cut [serpentine $flops $column_width $core_left] [llength $segments]]
    foreach segment $segments piece [assign_pieces $pieces $starts $ends] start $starts end $ends {
      dict set order $segment [pair_synchronizers $piece $partners]
      dict set chain_start $segment $start
      dict set chain_end $segment $end
    }
  }

  # Stitch from the partition pin, and hand its compactor inputs to the
  # segment's last flop
  dict for {segment flops} $order {
    set net [dict get $segment_net $segment]
    set last_net [stitch $block $net $flops]
    if {$last_net ne $net} {
      foreach sink [dict get $segment_sinks $segment] {
        $sink disconnect
        $sink connect $last_net
      }
    }
  }

  # Segment list for the checks
  set channel [open $build_dir/scan_chains.tsv w]
  dict for {segment flops} $order {
    lassign [split $segment ,] p c
    set names {}
    foreach flop $flops {
      lappend names [plain_name $flop]
    }
    puts $channel [list segment $segment partition $p chain $c x [expr {$c in $x_chains}] length [llength $names] flops $names]
  }
  foreach item $left_out {
    puts $channel [list left_out [plain_name [lindex $item 0]] reason [lindex $item 1]]
  }
  close $channel
}

# Stop on a chain that ends on a synchronizer's first stage
dict for {name flops} $order {
  if {[llength $flops] > 0 && [string match *sync_first* [[lindex $flops end] getName]]} {
    error "Scan chain $name ends on synchronizer stage [[lindex $flops end] getName]"
  }
}

# Scan wire between flops, and from and to the chains' ends
set wire_total 0
set wire_ends 0
set hop_max 0
dict for {name flops} $order {
  set points [list [dict get $chain_start $name]]
  foreach flop $flops {
    lappend points [box_centre [$flop getBBox]]
  }
  lappend points [dict get $chain_end $name]
  set last_hop [expr {[llength $points] - 2}]
  set index 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set hop [distance $from $to]
    incr wire_total $hop
    if {$index == 0 || $index == $last_hop} {
      incr wire_ends $hop
    }
    if {$hop > $hop_max} {
      set hop_max $hop
    }
    incr index
  }
}

# Lengths per load
set lengths {}
set shift_cycles 0
dict for {name flops} $order {
  set length [llength $flops]
  lappend lengths $length
  if {$design eq "cab_top"} {
    lassign [split $name ,] p c
    set length [expr {$length + [dict get $part_length $c]}]
  }
  if {$length > $shift_cycles} {
    set shift_cycles $length
  }
}
if {$shift_cycles > $shift_limit} {
  error "Scan load of $shift_cycles cycles exceeds $shift_limit"
}

# Report
set report [open $report_dir/place_scan.rpt w]
puts $report "scan_chains [dict size $order]"
puts $report "scan_chain_length_min [tcl::mathfunc::min {*}$lengths]"
puts $report "scan_chain_length_max [tcl::mathfunc::max {*}$lengths]"
puts $report "scan_shift_cycles $shift_cycles"
puts $report "scan_flops_chained [llength $chained]"
puts $report "scan_flops_sram_capture [expr {[llength $x_flops]}]"
puts $report "scan_flops_left_out [llength $left_out]"
puts $report [format "scan_wire_um %.0f" [expr {double($wire_total) / $dbu}]]
puts $report [format "scan_wire_ends_um %.0f" [expr {double($wire_ends) / $dbu}]]
puts $report [format "scan_hop_max_um %.1f" [expr {double($hop_max) / $dbu}]]
foreach item $left_out {
  puts $report "left_out [plain_name [lindex $item 0]] [lindex $item 1]"
}
close $report
puts "Scan: [dict size $order] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $shift_cycles shift cycles a load"

# Write the netlist for the equivalence check. Taps have no timing view,
# so they are left out.
write_verilog -remove_cells $tap_master $build_dir/scan.v

# Description for the test port
set scan_build_dir [file dirname $build_dir]
source [file join $flow_dir .. scripts scan_description.tcl]
