# Static IR drop through the hierarchy

# Read the typical corner, whose 0.7 V supply the limits share out
set ::env(CORNER) typical
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set step $::env(IR_STEP)
set ir_dir [file normalize $::env(IR_DIR)]
file mkdir $ir_dir
set layout_file $build_dir/final.def
if {[info exists ::env(LAYOUT_FILE)]} {
  set layout_file $::env(LAYOUT_FILE)
}
set activity_dir $ir_dir/activity
if {[info exists ::env(ACTIVITY_DIR)]} {
  set activity_dir [file normalize $::env(ACTIVITY_DIR)]
}
set joins_file $ir_dir/joins.tsv
if {[info exists ::env(JOINS_FILE)]} {
  set joins_file $::env(JOINS_FILE)
}

# Supply and limits: 3% of the nominal supply per rail through the
# hierarchy, 2% for the top's grid and 1% for the partition's
set supply 0.7
set limit_pct [dict create cab_top 2.0 cab_part 1.0 sum 3.0]

# Functional case at 1.25 times the sustained workload; the SRAMs draw the
# stated figures instead of their views' power
set workload_scale 1.25
set sram_mw [dict create fakeram7_64x256 2.0 fakeram_256x128 2.0 fakeram7_2048x39 2.5 fakeram_32x46 0.5]

# Shift: the active group's clock at the 2 ns test clock, half its flops
# toggling each cycle
set shift_period 2000
set shift_activity 0.5

# Bumps: 50 um pitch from half a pitch inside the die's southwest corner,
# VDD and VSS alternating in both directions with VDD there, each a 16 um
# pad that feeds the M9 straps of its net below it
set bump_pitch 50.0
set bump_pad 16.0

# Partition: fed at each join of the top's M7 straps on its M6 pins
set join_size 0.5

proc note {text} {
  puts "ir_drop: $text"
  flush stdout
}

# Read a table of tab-separated fields, without comments or its header
proc read_table {path {header {}}} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path]
  set rows {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {$header ne {} && [lindex $fields 0] eq $header} {
      continue
    }
    lappend rows $fields
  }
  close $channel
  if {[llength $rows] == 0} {
    error "$path holds no rows"
  }
  return $rows
}

# Read the layout and the grid's resistances
proc read_layout {} {
  global layout_file platform_dir
  note "reading $layout_file"
  read_def $layout_file
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance; these are the
  # extraction rules' figures
  set_layer_rc -layer M8 -resistance 8.44656e-03
  set_layer_rc -layer M9 -resistance 8.89465e-03
}

# Find where the top's M7 straps drop onto each partition's M6 supply
# pins, in the partition's own coordinates
proc write_joins {} {
  global joins_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $joins_file w]
  puts $channel "# supply joins of the top onto each partition, in the partition's and the top's coordinates (um)"
  puts $channel "instance\tnet\tx\ty\ttop_x\ttop_y"
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cab_part"} {
      continue
    }
    incr partitions
    set box [$inst getBBox]
    set orient [$inst getOrient]
    foreach net_name {VDD VSS} {
      set joins 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            continue
          }
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M6"} {
            continue
          }
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
          if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
          }
          switch $orient {
            R0 {set local [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]]}
            MX {set local [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]]}
            MY {set local [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]]}
            R180 {set local [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]}
            default {error "[$inst getName] is placed $orient, which the joins do not handle"}
          }
          puts $channel [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" [$inst getName] $net_name \
            [expr {[lindex $local 0] / double($dbu)}] [expr {[lindex $local 1] / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
          incr joins
        }
      }
      if {$joins == 0} {
        close $channel
        error "the top does not join [$inst getName] on $net_name"
      }
      note "[$inst getName] $orient, joins on $net_name: $joins"
    }
  }
  close $channel
  if {$partitions != 4} {
    error "found $partitions partitions, expected 4"
  }
}

# Place the bumps over the outline, and check that each pad lands on M9
# straps of its own net
proc write_bumps {} {
  global ir_dir bump_pitch bump_pad supply
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu)}]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set files [dict create VDD [open $ir_dir/cab_top/bumps_VDD.vsrc w] VSS [open $ir_dir/cab_top/bumps_VSS.vsrc w]]
  set counts [dict create VDD 0 VSS 0]
  set half [expr {$bump_pad / 2 * $dbu}]
  for {set i 0} {$bump_pitch / 2 + $i * $bump_pitch < $width} {incr i} {
    for {set j 0} {$bump_pitch / 2 + $j * $bump_pitch < $height} {incr j} {
      set x [expr {$left + $bump_pitch / 2 + $i * $bump_pitch}]
      set y [expr {$bottom + $bump_pitch / 2 + $j * $bump_pitch}]
      set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      set landed 0
      foreach box [dict get $straps $net_name] {
        lassign $box x1 y1 x2 y2
        if {$x1 < $x * $dbu + $half && $x2 > $x * $dbu - $half && $y1 < $y * $dbu + $half && $y2 > $y * $dbu - $half} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        error "the $net_name bump at ($x, $y) um lands on no M9 strap of its net"
      }
      set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
      puts [dict get $files $net_name] [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_pad $volts]
      dict incr counts $net_name
    }
  }
  dict for {net_name channel} $files {
    close $channel
  }
  note "bumps: $i columns and $j rows at $bump_pitch um, [dict get $counts VDD] VDD and [dict get $counts VSS] VSS"
}

# List the cells that draw power: everything but fill
proc powered_cells {} {
  set cells {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    lappend cells [list $cell [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $cells
}

# Name each cell by its full name, for the activity tables
proc cells_by_name {cells} {
  set names [dict create]
  foreach entry $cells {
    dict set names [get_full_name [lindex $entry 0]] [lindex $entry 0]
  }
  return $names
}

proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc enable_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      return $pin
    }
  }
  error "clock gate [get_full_name $cell] has no ENA pin"
}

# Set the workload's activity: each flop output, clock gate enable and
# input port as the spread run saw it, and the rest propagated from them
proc annotate_workload {table names} {
  set clock [get_clocks clk]
  set counts [dict create flop 0 gate 0 port 0]
  foreach row [read_table $table] {
    lassign $row kind name rate duty
    switch $kind {
      flop {
        if {![dict exists $names $name]} {
          error "$table names $name, which the layout does not hold"
        }
        # The flops drive only QN, the complement of the register bit
        set_power_activity -pins [output_pins [dict get $names $name]] -activity $rate \
          -duty [expr {1.0 - $duty}] -clock $clock
      }
      gate {
        if {![dict exists $names $name]} {
          error "$table names $name, which the layout does not hold"
        }
        set_power_activity -pins [enable_pin [dict get $names $name]] -activity $rate -duty $duty -clock $clock
      }
      port {
        set port [get_ports -quiet $name]
        if {$port eq {}} {
          error "$table names port $name, which the layout does not hold"
        }
        if {[get_property $port direction] eq "input" && $name ni {clk rclk}} {
          set_power_activity -input_ports $port -activity $rate -duty $duty -clock $clock
        }
      }
      default {
        error "$table: unknown kind $kind"
      }
    }
    dict incr counts $kind
  }
  return $counts
}

# Set the shift activity: the open group's flops toggle, with every clock
# gate open as scan_en holds it, and the tester's pins still
proc annotate_shift {cells active open_group} {
  global shift_activity
  set clock [get_clocks clk]
  set flop_activity [expr {$active ? $shift_activity : 0.0}]
  foreach entry $cells {
    lassign $entry cell name master
    if {[string match SDF* $master] || [string match DFF* $master]} {
      set_power_activity -pins [output_pins $cell] -activity $flop_activity -duty 0.5 -clock $clock
    } elseif {[string match ICG* $master]} {
      set duty 1.0
      if {[regexp {u_group_gate(\d+)} $name -> group]} {
        set duty [expr {$group == $open_group ? 1.0 : 0.0}]
      }
      set_power_activity -pins [enable_pin $cell] -activity 0 -duty $duty -clock $clock
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    if {$name in {scan_en test_mode}} {
      set_power_activity -input_ports $port -activity 0 -duty 1 -clock $clock
    } elseif {[string match scan_in* $name]} {
      # The tester changes scan_in once a group period, five test clock cycles
      set_power_activity -input_ports $port -activity 0.1 -duty 0.5 -clock $clock
    } else {
      set_power_activity -input_ports $port -activity 0 -duty 0 -clock $clock
    }
  }
}

# Give every cell its power for the solver, scaled, with the SRAMs at the
# stated figures or idle. A partition's own instance draws nothing: its
# power enters at its joins. Keeps each cell's power and leakage in
# ::cell_power and ::cell_leakage, and returns the power by kind, in watts.
proc set_powers {cells scale sram_mode} {
  global sram_mw
  set scene [sta::cmd_scene]
  set totals [dict create cells 0.0 srams 0.0 partitions 0.0 leakage 0.0]
  array unset ::cell_power
  array unset ::cell_leakage
  foreach entry $cells {
    lassign $entry cell name master
    if {$master eq "cab_part"} {
      set_pdnsim_inst_power -inst $name -power 0
      continue
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
    if {[dict exists $sram_mw $master]} {
      if {$sram_mode eq "stated"} {
        set power [expr {$scale * [dict get $sram_mw $master] * 1e-3}]
      } else {
        set power $leakage
      }
      dict set totals srams [expr {[dict get $totals srams] + $power}]
    } else {
      set power [expr {$scale * $total}]
      dict set totals cells [expr {[dict get $totals cells] + $power}]
    }
    set_pdnsim_inst_power -inst $name -power $power
    set ::cell_power($name) $power
    set ::cell_leakage($name) $leakage
  }
  return $totals
}

# Share a partition's power out to its joins on one net: each cell's power
# goes to the join nearest to it, and a macro's over the joins above it
proc join_shares {cells joins instance net_name powers_name} {
  upvar 1 $powers_name powers
  set points {}
  set columns {}
  set rows {}
  foreach row $joins {
    lassign $row name net x y top_x top_y
    if {$name eq $instance && $net eq $net_name} {
      lappend points [list $x $y $top_x $top_y]
      lappend columns $x
      lappend rows $y
    }
  }
  set columns [lsort -real -unique $columns]
  set rows [lsort -real -unique $rows]
  set index [dict create]
  set shares {}
  set position 0
  foreach point $points {
    dict set index "[lindex $point 0],[lindex $point 1]" $position
    lappend shares 0.0
    incr position
  }
  foreach entry $cells {
    lassign $entry cell name master x1 y1 x2 y2
    if {![info exists powers($name)]} {
      continue
    }
    set power $powers($name)
    set targets {}
    if {$x2 - $x1 > 5.0 || $y2 - $y1 > 5.0} {
      set position 0
      foreach point $points {
        lassign $point x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          lappend targets $position
        }
        incr position
      }
    }
    if {$targets eq {}} {
      set x [nearest $columns [expr {($x1 + $x2) / 2}]]
      set y [nearest $rows [expr {($y1 + $y2) / 2}]]
      if {[dict exists $index "$x,$y"]} {
        set targets [list [dict get $index "$x,$y"]]
      } else {
        set targets [list [nearest_point $points [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]
      }
    }
    set part [expr {$power / [llength $targets]}]
    foreach target $targets {
      lset shares $target [expr {[lindex $shares $target] + $part}]
    }
  }
  set result {}
  foreach point $points share $shares {
    lappend result [list [lindex $point 2] [lindex $point 3] $share]
  }
  return $result
}

proc nearest {values value} {
  set position [lsearch -sorted -real -bisect $values $value]
  set best [lindex $values [expr {max($position, 0)}]]
  set next [lindex $values [expr {$position + 1}]]
  if {$next ne {} && ($position < 0 || abs($next - $value) < abs($best - $value))} {
    set best $next
  }
  return $best
}

proc nearest_point {points x y} {
  set best 0
  set distance {}
  set position 0
  foreach point $points {
    set here [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance eq {} || $here < $distance} {
      set distance $here
      set best $position
    }
    incr position
  }
  return $best
}

# Write one partition case's join loads
proc write_loads {channel cells joins instance case powers_name} {
  upvar 1 $powers_name powers
  foreach net_name {VDD VSS} {
    foreach share [join_shares $cells $joins $instance $net_name powers] {
      lassign $share top_x top_y power
      puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.6e" $instance $case $net_name $top_x $top_y $power]
    }
  }
  flush $channel
}

# Solve one rail from its sources, list its worst instances and return
# the worst
proc solve {net_name sources worst_file} {
  global ir_dir supply
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltage_file $ir_dir/voltages.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltage_file
  if {![file readable $voltage_file]} {
    error "the solver wrote no voltages for $net_name"
  }
  set channel [open $voltage_file]
  gets $channel
  set drops {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ","]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $channel
      error "unparsed line in $voltage_file: $line"
    }
    lappend drops [list [expr {abs($volts - [lindex $fields 5])}] [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
  }
  close $channel
  file delete $voltage_file
  if {[llength $drops] == 0} {
    error "the solver gave no instance on $net_name"
  }
  set drops [lsort -real -decreasing -index 0 $drops]
  set channel [open $worst_file w]
  puts $channel "drop_mv\tinstance\tx\ty"
  foreach drop [lrange $drops 0 49] {
    lassign $drop volts_drop name x y
    puts $channel [format "%.3f\t%s\t%s\t%s" [expr {1e3 * $volts_drop}] $name $x $y]
  }
  close $channel
  return [lindex $drops 0]
}

# Write one vsrc file from the joins of one partition instance
proc join_sources {joins instance net_name path} {
  global supply join_size
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set channel [open $path w]
  set count 0
  foreach row $joins {
    lassign $row name net x y
    if {$name eq $instance && $net eq $net_name} {
      puts $channel "$x,$y,$join_size,$volts"
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "no joins for $instance on $net_name"
  }
  return $count
}

# Record one result
proc record {channel level instance case net_name totals worst} {
  global supply
  lassign $worst drop where x y
  set power [expr {1e3 * ([dict get $totals cells] + [dict get $totals srams] + [dict get $totals partitions])}]
  set pct [expr {100.0 * $drop / $supply}]
  puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s" $level $instance $case $net_name \
    $power [expr {1e3 * $drop}] $pct $where $x $y]
  flush $channel
  note [format "%s %s %s %s: %.2f mW, worst %.2f mV (%.3f%%) at %s (%s, %s)" $level $instance $case $net_name \
    $power [expr {1e3 * $drop}] $pct $where $x $y]
}

proc open_results {path} {
  global layout_file
  set channel [open $path w]
  puts $channel "# layout $layout_file of [clock format [file mtime $layout_file] -format {%Y-%m-%d %H:%M}]"
  puts $channel "level\tinstance\tcase\tnet\tpower_mw\tdrop_mv\tdrop_pct\tworst\tx\ty"
  return $channel
}

# Name the layout that a level's results come from
proc results_layout {path} {
  set channel [open $path]
  gets $channel line
  close $channel
  if {![regexp {^# layout (.*)$} $line -> layout]} {
    error "$path names no layout"
  }
  return $layout
}

# Cases to run, all unless named
proc wanted {case} {
  if {![info exists ::env(IR_CASES)] || $::env(IR_CASES) eq {}} {
    return 1
  }
  return [expr {$case in $::env(IR_CASES)}]
}

# Partition: each copy fed at its own joins, in the functional case and in
# its own shift group. Its power by join goes to the top's run.
proc partition_drop {} {
  global ir_dir activity_dir joins_file workload_scale shift_period
  file mkdir $ir_dir/cab_part
  set joins [read_table $joins_file instance]
  set instances [lsort -unique [lmap row $joins {lindex $row 0}]]
  if {[info exists ::env(IR_INSTANCES)]} {
    set instances $::env(IR_INSTANCES)
  }
  read_layout
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  set cells [powered_cells]
  set names [cells_by_name $cells]
  note "[llength $cells] powered cells"

  set results [open_results $ir_dir/cab_part/results.tsv]
  set loads [open $ir_dir/cab_part/loads.tsv w]
  puts $loads "# partition power by join, in the top's coordinates (um)"
  puts $loads "instance\tcase\tnet\ttop_x\ttop_y\tpower_w"
  set sources [dict create]
  foreach instance $instances {
    foreach net_name {VDD VSS} {
      set path $ir_dir/cab_part/${instance}_$net_name.vsrc
      set count [join_sources $joins $instance $net_name $path]
      dict set sources $instance $net_name $path
      note "$instance joins on $net_name: $count"
    }
  }

  # Functional case, each copy with its own activity
  if {[wanted func]} {
    foreach instance $instances {
      set counts [annotate_workload $activity_dir/cab_part.$instance.tsv $names]
      note "$instance functional activity: [dict get $counts flop] flops, [dict get $counts gate] clock gates, [dict get $counts port] ports"
      set totals [set_powers $cells $workload_scale stated]
      write_loads $loads $cells $joins $instance func ::cell_power
      write_loads $loads $cells $joins $instance idle ::cell_leakage
      foreach net_name {VDD VSS} {
        record $results cab_part $instance func $net_name $totals \
          [solve $net_name [dict get $sources $instance $net_name] $ir_dir/cab_part/worst_${instance}_func_$net_name.tsv]
      }
    }
  }

  # Each copy's shift group alone, with one activity for all copies
  set shift_totals {}
  foreach instance $instances {
    set case shift_g[expr {[string range $instance end end] + 1}]
    if {![wanted $case]} {
      continue
    }
    if {$shift_totals eq {}} {
      create_clock -name clk -period $shift_period [get_ports clk]
      annotate_shift $cells 1 -1
      set shift_totals [set_powers $cells 1.0 stated]
    }
    write_loads $loads $cells $joins $instance shift ::cell_power
    foreach net_name {VDD VSS} {
      record $results cab_part $instance $case $net_name $shift_totals \
        [solve $net_name [dict get $sources $instance $net_name] $ir_dir/cab_part/worst_${instance}_${case}_$net_name.tsv]
    }
  }
  close $results
  close $loads
}

# Stand a small load on each join of the partitions, so that a partition's
# current enters the top's grid where the top feeds it. The solver would
# otherwise draw a block's whole current from the middle of its pins.
proc place_loads {} {
  global ir_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size 0.2
  set channel [open $ir_dir/cab_top/loads.lef w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net_name {VDD VSS} use {POWER GROUND} {
    puts $channel "MACRO partition_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
    puts $channel "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 $size $size ;"
    puts $channel "    END\n  END $net_name\nEND partition_load_$net_name"
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef -library $ir_dir/cab_top/loads.lef
  set loads [dict create]
  set half [expr {int(round($size * $dbu / 2))}]
  foreach row [read_table $ir_dir/cab_part/loads.tsv instance] {
    lassign $row instance case net_name top_x top_y power
    set key "$instance,$net_name,$top_x,$top_y"
    if {![dict exists $loads $key]} {
      set name "partition_load_[dict size $loads]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster partition_load_$net_name] $name]
      $inst setLocation [expr {int(round($top_x * $dbu)) - $half}] [expr {int(round($top_y * $dbu)) - $half}]
      $inst setPlacementStatus FIRM
      [$inst findITerm $net_name] connect [$block findNet $net_name]
      dict set loads $key [dict create name $name instance $instance]
    }
    dict set loads $key $case $power
  }
  note "[dict size $loads] partition loads on the joins"
  return $loads
}

# Give the partition loads one case's power, each partition its own case
proc set_loads {loads cases} {
  set total 0.0
  dict for {key load} $loads {
    set case [dict get $cases [dict get $load instance]]
    if {![dict exists $load $case]} {
      error "no $case power of [dict get $load instance] in the partition's loads"
    }
    set power [dict get $load $case]
    set_pdnsim_inst_power -inst [dict get $load name] -power $power
    set total [expr {$total + $power}]
  }
  # Each load stands on one net, so a partition's power counts twice
  return [expr {$total / 2}]
}

# Top: fed at its bumps, with each partition drawing its own case's power
# at its joins
proc top_drop {} {
  global ir_dir activity_dir workload_scale shift_period
  file mkdir $ir_dir/cab_top
  read_layout
  write_bumps
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  set cells [powered_cells]
  set names [cells_by_name $cells]
  set partitions [lsort [lmap entry [lsearch -all -inline -index 2 $cells cab_part] {lindex $entry 1}]]
  note "[llength $cells] powered cells, partitions $partitions"
  set loads [place_loads]
  set sources [dict create VDD $ir_dir/cab_top/bumps_VDD.vsrc VSS $ir_dir/cab_top/bumps_VSS.vsrc]
  set results [open_results $ir_dir/cab_top/results.tsv]

  # Functional case
  if {[wanted func]} {
    set counts [annotate_workload $activity_dir/cab_top.tsv $names]
    note "top functional activity: [dict get $counts flop] flops, [dict get $counts gate] clock gates, [dict get $counts port] ports"
    set totals [set_powers $cells $workload_scale stated]
    dict set totals partitions [set_loads $loads [dict create {*}[concat {*}[lmap instance $partitions {list $instance func}]]]]
    foreach net_name {VDD VSS} {
      record $results cab_top . func $net_name $totals \
        [solve $net_name [dict get $sources $net_name] $ir_dir/cab_top/worst_func_$net_name.tsv]
    }
  }

  # Shift groups, each alone: group 0 is the top's own logic, group N the
  # partition u_part(N-1)
  set shift_clock 0
  for {set group 0} {$group <= 4} {incr group} {
    set case shift_g$group
    if {![wanted $case]} {
      continue
    }
    if {!$shift_clock} {
      delete_clock [all_clocks]
      create_clock -name clk -period $shift_period [get_ports clk]
      set shift_clock 1
    }
    set cases [dict create]
    foreach instance $partitions {
      dict set cases $instance [expr {$instance eq "u_part[expr {$group - 1}]" ? "shift" : "idle"}]
    }
    annotate_shift $cells [expr {$group == 0}] $group
    set totals [set_powers $cells 1.0 [expr {$group == 0 ? "stated" : "idle"}]]
    dict set totals partitions [set_loads $loads $cases]
    foreach net_name {VDD VSS} {
      record $results cab_top . $case $net_name $totals \
        [solve $net_name [dict get $sources $net_name] $ir_dir/cab_top/worst_${case}_$net_name.tsv]
    }
  }
  close $results
}

# Verdict through the hierarchy: each level within its share, and the
# worst top drop with the worst partition drop within the whole limit
proc verdict {} {
  global ir_dir limit_pct
  set worst [dict create]
  foreach level {cab_part cab_top} {
    foreach row [read_table $ir_dir/$level/results.tsv level] {
      lassign $row - instance case net_name power drop_mv pct where x y
      set key [list $level $case $net_name]
      if {![dict exists $worst $key] || $pct > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $pct $drop_mv $instance $where $x $y]
      }
    }
  }
  set cases {func shift_g0 shift_g1 shift_g2 shift_g3 shift_g4}
  set failures 0
  set lines {}
  set places {}
  lappend lines [format "%-9s %-4s %-26s %-34s %-16s %s" case rail "top grid (<= 2%)" "partition grid (<= 1%)" "sum (<= 3%)" verdict]
  foreach case $cases {
    if {![wanted $case]} {
      continue
    }
    foreach net_name {VDD VSS} {
      set top_key [list cab_top $case $net_name]
      if {![dict exists $worst $top_key]} {
        error "no top result for $case on $net_name"
      }
      lassign [dict get $worst $top_key] top_pct top_mv - where x y
      lappend places [format "%-9s %-4s %s (%s, %s)" $case $net_name $where $x $y]
      set part_key [list cab_part $case $net_name]
      if {[dict exists $worst $part_key]} {
        lassign [dict get $worst $part_key] part_pct part_mv instance
        set part_text [format "%.3f%% %.2f mV %-8s %s" $part_pct $part_mv $instance \
          [expr {$part_pct <= [dict get $limit_pct cab_part] ? "pass" : "FAIL"}]]
      } elseif {$case eq "shift_g0"} {
        # Group 0 shifts the top alone, and the partitions hold still
        set part_pct 0.0
        set part_text "idle"
      } else {
        error "no partition result for $case on $net_name"
      }
      set sum [expr {$top_pct + $part_pct}]
      set passed [expr {$top_pct <= [dict get $limit_pct cab_top] && $part_pct <= [dict get $limit_pct cab_part] \
        && $sum <= [dict get $limit_pct sum]}]
      if {!$passed} {
        incr failures
      }
      lappend lines [format "%-9s %-4s %-26s %-34s %-16s %s" $case $net_name \
        [format "%.3f%% %.2f mV %s" $top_pct $top_mv [expr {$top_pct <= [dict get $limit_pct cab_top] ? "pass" : "FAIL"}]] \
        $part_text [format "%.3f%% %s" $sum [expr {$sum <= [dict get $limit_pct sum] ? "pass" : "FAIL"}]] \
        [expr {$passed ? "PASS" : "FAIL"}]]
    }
  }
  set channel [open $ir_dir/summary.txt w]
  foreach level {cab_part cab_top} {
    puts $channel "$level: [results_layout $ir_dir/$level/results.tsv]"
  }
  puts $channel ""
  foreach line $lines {
    puts $channel $line
    note $line
  }
  puts $channel "\nWorst place of the top grid"
  foreach place $places {
    puts $channel $place
  }
  puts $channel "\n[expr {$failures == 0 ? "IR drop PASSED" : "IR drop FAILED on $failures lines"}]"
  close $channel
  return $failures
}

# Partition's own verdict, for a run of that level alone
proc partition_verdict {} {
  global ir_dir limit_pct
  set failures 0
  foreach row [read_table $ir_dir/cab_part/results.tsv level] {
    lassign $row - instance case net_name power drop_mv pct
    if {$pct > [dict get $limit_pct cab_part]} {
      note [format "FAIL cab_part %s %s %s: %.3f%% above %.1f%%" $instance $case $net_name $pct [dict get $limit_pct cab_part]]
      incr failures
    }
  }
  return $failures
}

# Run one step: the joins of the top onto the partitions, from the top's
# layout; the partition's drop; or the top's drop with the verdict
if {[catch {
  switch $step {
    joins {
      read_layout
      write_joins
      set failures 0
    }
    drop {
      if {$level eq "cab_part"} {
        partition_drop
        set failures [partition_verdict]
      } else {
        top_drop
        set failures [verdict]
      }
    }
    default {
      error "unknown step $step"
    }
  }
} message]} {
  note "FAIL $message"
  exit 1
}
if {$failures > 0} {
  note "$level FAILED on $failures results"
  exit 1
}
note "$level $step passed"
