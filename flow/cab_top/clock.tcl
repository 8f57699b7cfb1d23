# Top clock tree

# Clock cells: LVT buffers, the largest at the root
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Route the trunk and the upper levels of the tree on M6 and M7, whose
# resistance is about half of M4's. Nets that reach register or macro clock
# pins keep the signal layers.
set clock_layer_min M6

# SRAM clocks hang one of these heights above the registers' leaves,
# chosen by arrival. One fixed height put a publish macro after every
# register on a deep leaf and its twin 100 ps earlier on a shallow one,
# over the 100 ps skew limit across the hierarchy.
set macro_clock_levels_up {1 0 2 3}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Find the spine's centre: the middle of the plain channel between the
# partition pairs, halfway between the partition rows
proc spine_centre {block} {
  foreach name {u_part0 u_part1 u_part2} {
    set box($name) [[$block findInst $name] getBBox]
  }
  set x [expr {([$box(u_part0) xMax] + [$box(u_part1) xMin]) / 2}]
  set y [expr {([$box(u_part2) yMax] + [$box(u_part0) yMin]) / 2}]
  return [list $x $y]
}

proc build_clock_tree {block} {
  global clock_buffers clock_root_buffer

  # Gather the clock control: its named cells, and the logic that drives
  # the group gates' enables and the ring counter
  set control {}
  foreach inst [$block getInsts] {
    if {[string match u_clock_ctrl* [$inst getName]]} {
      lappend control $inst
    }
  }
  foreach inst $control {
    foreach pin {ENA SE D} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential] && [$driver getInst] ni $control} {
        lappend control [$driver getInst]
      }
    }
  }

  # Move it to the spine's centre, where the trunk splits
  lassign [spine_centre $block] centre_x centre_y
  foreach inst $control {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  puts "Clock control: [llength $control] cells at the spine centre"

  # The builder buffers the long way from the southwest pin to the split
  # and balances the branches behind the group gates, the partitions' own
  # insertion from their timing views included
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
}

# Find the register clock pins behind a clock net, through buffers,
# inverters and gates
proc clock_sinks {net} {
  set pending [list $net]
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {[BI][UN][FV]*} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

# Read the early and late rising arrival at a pin
proc rise_arrival {pin corner_name} {
  with_output_to_variable text {report_arrival -scene $corner_name -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Report each group's edge at its gate, at the partitions' pins, and the
# spread of the top's registers behind group 0
proc report_clock_level {stage} {
  global report_dir
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match u_clock_ctrl*u_group_gate0/u_cell [$inst getName]]} {
      set top_sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  set report [open $report_dir/${stage}_groups.rpt w]
  foreach corner_name {slow fast} {
    foreach group {0 1 2 3 4} {
      set pins [list u_clock_ctrl/u_group_gate$group/u_cell/CLK u_clock_ctrl/u_group_gate$group/u_cell/GCLK]
      if {$group > 0} {
        lappend pins u_part[expr {$group - 1}]/clk
      }
      foreach pin $pins {
        lassign [rise_arrival $pin $corner_name] early late
        puts $report [format "%s group %d %s early %.1f late %.1f" $corner_name $group $pin $early $late]
      }
    }
    set earliest {}
    set latest {}
    foreach pin $top_sinks {
      lassign [rise_arrival $pin $corner_name] early late
      if {$early eq {}} {
        continue
      }
      if {$earliest eq {} || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq {} || $late > $latest} {
        set latest $late
      }
    }
    puts $report [format "%s group 0 registers %d early %.1f late %.1f" $corner_name [llength $top_sinks] $earliest $latest]
  }
  close $report
}
