# Top routed repair, 1 GHz grade

source [file join $flow_dir cab_top eco.tcl]

# Over the publish SRAMs only M5 to M7 are free, and the router can change
# a net's M6 track there by a short M5 jog between two stacked VIA56 cuts,
# 64 nm apart, which breaks the V5 cut spacing. It reports such a fault
# but finds no other track. Reroute each net of each cut-spacing fault in
# its report with the metal under the cut closed around the fault, so that
# the jog goes elsewhere, then open the metal again. The router's report of
# this last round is the one that the stage counts.
proc drc_cut_faults {path} {
  set faults {}
  set type {}
  set nets {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$type eq "Cut Spacing" && [regexp {^V([0-9])$} $layer -> cut]} {
        lappend faults [list $nets M$cut $x1 $y1 $x2 $y2]
      }
    }
  }
  close $channel
  return $faults
}

# Each round closes the metal around the faults that the last one left;
# four rounds at most, and the stage counts what stays.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set obstructions {}
for {set round 1} {$round <= 4} {incr round} {
  set faults [drc_cut_faults $report_dir/route_drc.rpt]
  if {[llength $faults] == 0} {
    break
  }
  set rerouted {}
  global_route -start_incremental
  foreach fault $faults {
    lassign $fault nets metal x1 y1 x2 y2
    if {[llength $nets] == 0} {
      error "Cut-spacing fault at $x1 $y1 names no net"
    }
    # Three tracks of M6 either way, and a cut's width or so along it
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $metal] \
      [expr {round(($x1 - 0.1) * $dbu)}] [expr {round(($y1 - 0.2) * $dbu)}] \
      [expr {round(($x2 + 0.1) * $dbu)}] [expr {round(($y2 + 0.2) * $dbu)}]]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "Cut-spacing fault at $x1 $y1 names net $name, which the design lacks"
      }
      if {[lsearch -exact $rerouted $name] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
      }
    }
    puts "eco: round $round, cut-spacing fault on $metal's cuts at $x1 $y1, nets $nets rerouted with $metal closed there"
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "eco: [llength $obstructions] cut-spacing faults rerouted, [llength [drc_cut_faults $report_dir/route_drc.rpt]] left"

# Stop on any router fault that the repair left
source [file join $flow_dir route_faults.tcl]
stop_on_router_faults $report_dir/route_drc.rpt
