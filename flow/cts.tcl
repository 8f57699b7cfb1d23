# Clock tree stage

source [file join [file dirname [info script]] corners.tcl]

# Placed design and constraints
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $repair_dont_use

# Level's clock settings, which may name its own clock layers
set block [ord::get_db_block]
source $flow_dir/$level/clock.tcl
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_layer_min-$routing_layer_max

# Price clock wires as M5, which carries most of the tree. The platform's
# clock value of 51 ohm/um is nearly three times M5's 19.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the tree. The builder would put them on a
# macro branch of their own, clocked well before the registers that feed
# them; each is hung on the register tree after it is built.
set detached_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set clock_net [$clock_pin getNet]
  set registers {}
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$sink getMaster] isSequential]} {
      lappend registers $sink
    }
  }
  if {[llength $registers] == 0} {
    error "No register shares the clock of [$inst getName]"
  }
  $clock_pin disconnect
  lappend detached_macros [list $inst $registers]
}

# Build the level's tree
set gate_leaf_limit 40
build_clock_tree $block

# Hang each SRAM on the tree above the nearest register that shared its
# clock, some levels up from that register's leaf, through a buffer of its
# own beside that register. The SRAM's clock then comes a little before the
# registers', which helps its read paths and covers most of its 50 ps hold
# time without buffers on its many inputs.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tree_net_above {net levels} {
  set found $net
  set inverted 0
  for {set step 0} {$step < $levels} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {!$inverted} {
      set found $net
    }
  }
  return $found
}
set db [ord::get_db]
set macro_index 0
set hung_macros {}
foreach entry $detached_macros {
  lassign $entry inst registers
  set clock_pin [$inst findITerm clk]
  lassign [pin_centre $clock_pin] macro_x macro_y
  set by_distance {}
  foreach register $registers {
    lassign [pin_centre [$register findITerm CLK]] x y
    lappend by_distance [list [expr {abs($x - $macro_x) + abs($y - $macro_y)}] $register]
  }
  set by_distance [lsort -integer -index 0 $by_distance]
  lassign [lindex $by_distance 0] best nearest
  set stride [expr {max(1, [llength $registers] / 200)}]
  set sample {}
  for {set i 0} {$i < [llength $registers]} {incr i $stride} {
    lappend sample [lindex $registers $i]
  }
  set levels [lindex $macro_clock_levels_up 0]
  set tree_net [tree_net_above [[$nearest findITerm CLK] getNet] $levels]

  # Add the SRAM's own clock buffer
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clock_macro_buffer_$macro_index]
  set buffer_net [odb::dbNet_create $block clock_macro_net_$macro_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  incr macro_index
  lappend hung_macros [list $inst $buffer $nearest $sample]
  puts [format "Clock of %s hung on %s, %d levels above the leaf of a register %.1f um away" [$inst getName] \
    [$tree_net getName] $levels [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# Stop on a clock gate whose gated net got no tree: one that still drives
# more registers than a leaf of the tree would
set gate_report [open $report_dir/cts_gates.rpt w]
set bare_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [expr {[llength [$gated_net getITerms]] - 1}]
  set tree_cells 0
  foreach iterm [$gated_net getITerms] {
    if {[string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_cells
    }
  }
  puts $gate_report [format "%s loads %d tree_buffers %d" [$inst getName] $sinks $tree_cells]
  if {$tree_cells == 0 && $sinks > $gate_leaf_limit} {
    incr bare_gates
  }
}
close $gate_report
if {$bare_gates > 0} {
  error "$bare_gates clock gates drive over $gate_leaf_limit loads without a tree, see $report_dir/cts_gates.rpt"
}

# Constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Retime the SRAM taps where the level gives several heights
# Leaves lie at different depths of the tree, so one height can clock an
# SRAM after every register and its twin well before them. Each SRAM takes
# the height whose slow arrival comes nearest the mean arrival of the
# registers that shared its clock, sampled up to 200, which keeps it
# within the registers' spread.
proc slow_rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "No slow clock arrival at $pin"
  }
  return $late
}
if {[llength $macro_clock_levels_up] > 1} {
  set tap_report [open $report_dir/cts_macro_taps.rpt w]
  foreach entry $hung_macros {
    lassign $entry inst buffer nearest sample
    set macro_pin "[$inst getName]/clk"
    set total 0.0
    foreach register $sample {
      set total [expr {$total + [slow_rise_arrival "[$register getName]/CLK"]}]
    }
    set target [expr {$total / [llength $sample]}]
    set chosen {}
    foreach levels $macro_clock_levels_up {
      set tree_net [tree_net_above [[$nearest findITerm CLK] getNet] $levels]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $tree_net
      estimate_parasitics -placement
      set arrival [slow_rise_arrival $macro_pin]
      puts $tap_report [format "%s levels %d net %s arrival %.1f target %.1f" [$inst getName] $levels [$tree_net getName] $arrival $target]
      if {$chosen eq {} || abs($arrival - $target) < $best_gap} {
        set chosen $tree_net
        set chosen_levels $levels
        set best_gap [expr {abs($arrival - $target)}]
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    puts $tap_report [format "%s chosen levels %d net %s" [$inst getName] $chosen_levels [$chosen getName]]
    puts [format "Clock of %s retimed to %d levels above the leaf, %.1f ps from the registers' mean arrival" \
      [$inst getName] $chosen_levels $best_gap]
  }
  close $tap_report
  estimate_parasitics -placement
}

# Repair setup and hold at both corners
report_corners cts_before_repair
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_corners cts
if {[info procs report_clock_level] ne ""} {
  report_clock_level cts
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
set instances 0
set buffers 0
foreach inst [$block getInsts] {
  incr instances
  if {[string match BUF* [[$inst getMaster] getName]]} {
    incr buffers
  }
}
set report [open $report_dir/cts_summary.rpt w]
puts $report "instances $instances"
puts $report "buffers $buffers"
close $report

# Save
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
