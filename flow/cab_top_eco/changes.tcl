# ECO helpers against the release

# Read the released cells: master, place and orientation by name
proc read_released_cells {} {
  global build_dir
  set released [dict create]
  set channel [open $build_dir/release_cells.tsv]
  while {[gets $channel line] >= 0} {
    dict set released [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $released
}

# Lock the released cells that kept their size in their released places,
# for a legalization that may move only new and resized cells, and give
# back their statuses after. A repair that resizes a cell may push its
# neighbours aside; they go back here.
proc lock_released {block released} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $released $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    dict set statuses $name PLACED
    $inst setPlacementStatus LOCKED
  }
  return $statuses
}

proc unlock_released {block statuses} {
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Name a cell as the chain list and the reports write it
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# List a net's pins by cell and pin name
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Count the cells added, removed, resized and moved against the released
# top, and the nets whose wires differ from it, and list them by name
proc report_changes {stage} {
  global build_dir report_dir
  set block [ord::get_db_block]

  set released [read_released_cells]
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    if {![dict exists $released $name]} {
      lappend added [list $name $master]
      continue
    }
    dict set present $name 1
    lassign [dict get $released $name] old_master x y orient
    if {$master ne $old_master} {
      lappend resized [list $name "$old_master $master"]
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved [list $name "$x $y $orient to [$inst getLocation] [$inst getOrient]"]
    }
  }
  set removed {}
  dict for {name item} $released {
    if {![dict exists $present $name]} {
      lappend removed [list $name [lindex $item 0]]
    }
  }

  # Nets without the released wiring: new, rewired or routed again
  set wires [dict create]
  set pins [dict create]
  set channel [open $build_dir/release_nets.tsv]
  while {[gets $channel line] >= 0} {
    dict set wires [lindex $line 0] [lindex $line 1]
    dict set pins [lindex $line 0] [lindex $line 2]
  }
  close $channel
  set rerouted {}
  set disturbed {}
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
      continue
    }
    set box [$wire getBBox]
    set shape [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $wires [$net getName]] || [dict get $wires [$net getName]] ne $shape} {
      lappend rerouted [$net getName]
      if {[dict exists $pins [$net getName]] && [dict get $pins [$net getName]] eq [net_pins $net]} {
        lappend disturbed [$net getName]
      }
    }
  }

  set report [open $report_dir/${stage}_changes.rpt w]
  puts $report "cells_added [llength $added]"
  puts $report "cells_removed [llength $removed]"
  puts $report "cells_resized [llength $resized]"
  puts $report "cells_moved [llength $moved]"
  puts $report "nets_rerouted [llength $rerouted]"
  puts $report "nets_rerouted_with_released_pins [llength $disturbed]"
  puts $report "nets_without_wires $unrouted"
  foreach {kind items} [list added $added removed $removed resized $resized moved $moved] {
    foreach item $items {
      puts $report "$kind [string map {\\ {}} [lindex $item 0]] [lindex $item 1]"
    }
  }
  close $report
  set channel [open $report_dir/${stage}_nets_rerouted.txt w]
  foreach name [lsort $rerouted] {
    puts $channel [string map {\\ {}} $name]
  }
  close $channel
  puts "ECO $stage: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets with new wires, $unrouted without"
}

# Report the new paths across the die: the request pulses from the register
# block in the west to the pending requests beside the egress, and the
# count pulse back to the new counter
proc report_eco_paths {stage} {
  global report_dir
  set counter_pins {}
  foreach pin [get_pins *counter*/D] {
    if {[regexp {counter\\?\[(3[2-5][0-9])\\?\]} [get_full_name $pin] -> bit] && $bit < 352} {
      lappend counter_pins $pin
    }
  }
  set paths [list \
    request [get_cells *republish_request*] [get_pins *republish_pending*/D] \
    count [get_cells *count_republish*] $counter_pins]
  set report [open $report_dir/${stage}_republish_paths.rpt w]
  foreach {name from to} $paths {
    foreach {corner_name delay} {slow max fast min} {
      with_output_to_variable text {
        report_checks -from $from -to $to -scenes $corner_name -path_delay $delay -digits 1 -fields {cap fanout}
      }
      regexp {([-0-9.]+)\s+slack} $text -> slack
      set cells [regexp -all {\((BUF|INV)[^)]*\)} $text]
      puts $report [format "%s %s %s slack_ps %s repeaters %d" $name $corner_name [expr {$delay eq "max" ? "setup" : "hold"}] $slack $cells]
      puts $report $text
    }
  }
  close $report
}

# Let the setup repair size the new registers only: mark the released ones
# untouchable and free the scan flops from the repair's exclusions. The new
# counter's bits drive up to seven gates of its carry, where the weakest
# flop's output edge took 175 ps. Hold repair runs after the registers are
# freed again, so that it may pad their nets.
proc lock_released_registers {block released} {
  global eco_register_masters
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend locked $inst
    }
  }
  unset_dont_use $eco_register_masters
  return $locked
}

proc unlock_released_registers {locked} {
  global eco_register_masters
  set_dont_use $eco_register_masters
  foreach inst $locked {
    $inst setDoNotTouch 0
  }
}
