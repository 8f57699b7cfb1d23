# Metal-only change: spare cells take the new function

set skip_liberty 1
source [file join [file dirname [info script]] .. common.tcl]

# Routed base top, the nets that the change taps and its gates
read_db $base_dir/final.odb
source $build_dir/taps.tcl
source $flow_dir/cab_top_1g_eco/gates.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Find a net by its name as the netlist writes it
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [plain_name $net] $net
}
proc find_net {name} {
  global nets_by_name
  if {![dict exists $nets_by_name $name]} {
    error "Net $name is not in the base top"
  }
  return [dict get $nets_by_name $name]
}

# Unused spare cells by master: every input still on its cluster's tie net
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^spare_[0-9]+_(high|low)$} [$net getName]]} {
        set used 1
      }
    }
  }
  if {!$used} {
    dict lappend free [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}] $inst
  }
}

# Place of each signal: the driver of a tapped net, or the spare cell that
# a gate took. A tap names its net and that net's polarity.
set signal_net [dict create]
set signal_place [dict create]
foreach {name value} [array get tap] {
  set net [find_net [lindex $value 0]]
  dict set signal_net $name $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set signal_place $name [centre [$driver getInst]]
  } else {
    dict set signal_place $name [centre [[lindex [$net getITerms] 0] getInst]]
  }
}

# Nets whose pins the change alters, and those of them that lose a pin,
# whose old wires must go
set changed [dict create]
set stripped [dict create]
proc note_changed {net} {
  global changed
  dict set changed [$net getName] $net
}
proc note_stripped {net} {
  global stripped
  dict set stripped [$net getName] $net
}

# Take a spare for each gate, in order, the free one of its master nearest
# to the places of the inputs known so far and of the loads that it takes
# over. A gate may read the output of a later one (the flop's feedback),
# so every input is connected once all gates have their cells.
set chosen [dict create]
foreach gate $change_gates {
  lassign $gate master output pins
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "No free spare $master for $output"
  }
  set places {}
  foreach {pin signal} $pins {
    if {[dict exists $signal_place $signal]} {
      lappend places [dict get $signal_place $signal]
    }
  }
  if {[dict exists $change_moved_loads $output]} {
    set old_net [dict get $signal_net [dict get $change_moved_loads $output]]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend places [centre [$iterm getInst]]
      }
    }
  }
  set best {}
  foreach inst [dict get $free $master] {
    lassign [centre $inst] x y
    set cost 0
    foreach place $places {
      incr cost [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    }
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  set inst [lindex $best 1]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  dict set signal_place $output [centre $inst]
  dict set chosen $output $inst

  # Give the output a net; a flop keeps its scan chain net
  set output_term {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_term $iterm
    }
  }
  set net [$output_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$output]
    $inst setDoNotTouch 0
    $output_term connect $net
  }
  note_changed $net
  dict set signal_net $output $net
}

# Connect the inputs in place of their ties, and move the loads of a
# tapped net over to the gate that replaces it
set report_lines {}
foreach gate $change_gates {
  lassign $gate master output pins
  set inst [dict get $chosen $output]
  set net [dict get $signal_net $output]
  $inst setDoNotTouch 0
  set farthest 0
  lassign [centre $inst] x y
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "Spare $master has no pin $pin"
    }
    if {$signal eq "tie"} {
      continue
    }
    if {![dict exists $signal_net $signal]} {
      error "Gate $output reads $signal, which no tap or gate gives"
    }
    note_changed [$iterm getNet]
    note_stripped [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signal_net $signal]
    note_changed [dict get $signal_net $signal]
    set place [dict get $signal_place $signal]
    set farthest [expr {max($farthest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
  }
  if {[dict exists $change_moved_loads $output]} {
    set old_net [dict get $signal_net [dict get $change_moved_loads $output]]
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        note_stripped $old_net
        $iterm disconnect
        $iterm connect $net
        lassign [centre [$iterm getInst]] load_x load_y
        set farthest [expr {max($farthest, abs($x - $load_x) + abs($y - $load_y))}]
        lappend report_lines [format "moved %s/%s from %s to %s" [plain_name [$iterm getInst]] \
          [[$iterm getMTerm] getName] [plain_name $old_net] [plain_name $net]]
      }
    }
  }
  if {![string match SDF* $master]} {
    $inst setDoNotTouch 1
  }
  lappend report_lines [format "gate %s %s %s farthest_connection_um %.1f" $output $master [plain_name $inst] \
    [expr {double($farthest) / $dbu}]]
}

# Save, with the list of nets whose pins changed
write_db $build_dir/eco_change.odb
set channel [open $build_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $channel "[string map {\\ {}} $name] [expr {[dict exists $stripped $name] ? {stripped} : {extended}}]"
}
close $channel
set report [open $report_dir/eco_change.rpt w]
puts $report "gates [llength $change_gates]"
puts $report "nets_changed [dict size $changed]"
foreach line $report_lines {
  puts $report $line
}
close $report
puts "Change: [llength $change_gates] spare cells connected, [dict size $changed] nets changed"
