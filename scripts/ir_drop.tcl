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

# Functional case at 1.25 times the sustained workload. Each SRAM draws its
# view's power with the specification's figure at the top's clock added
# (IR_SRAM_MW, master and mW in turn), as sign-off counts it.
set workload_scale 1.25
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_2048x39 fakeram_32x46}
if {![info exists ::env(IR_SRAM_MW)] || [catch {dict create {*}$::env(IR_SRAM_MW)} sram_mw]} {
  puts "ir_drop: FAIL no SRAM power figures (IR_SRAM_MW)"
  exit 1
}
foreach master $sram_masters {
  if {![dict exists $sram_mw $master] || ![string is double -strict [dict get $sram_mw $master]]} {
    puts "ir_drop: FAIL no SRAM power figure of $master in IR_SRAM_MW"
    exit 1
  }
}

# Sign-off's recorded workload power per level, which the functional case
# must reach before its scale. The changed top and the grade's levels read
# their own rows.
set signoff_record runs/signoff.csv
set record_names [dict create cab_part cab_part cab_top cab_top]
if {[info exists ::env(PART_RECORD)]} {
  dict set record_names cab_part $::env(PART_RECORD)
}
if {[info exists ::env(TOP_RECORD)]} {
  dict set record_names cab_top $::env(TOP_RECORD)
}

# Shift: the active group's clock at the 2 ns test clock, half its flops
# toggling each cycle
set shift_period 2000
set shift_activity 0.5

# Bumps: the feed points of the top's sign-off configuration, three along
# each M9 strap under a pad, each a 2 um square
set bump_points $ir_dir/cab_top/bump_points.tsv
if {[info exists ::env(BUMP_POINTS)]} {
  set bump_points $::env(BUMP_POINTS)
}
set bump_source_size 2.0

# Partition: fed at each join of the top's M7 straps on its M6 pins
set join_size 0.5

# Drop maps: the partition's cell rails in 2 um squares, and the top's M7
# straps, which also reach down onto the partitions' pins, in squares a
# little wider than their pitch
set map_layer [dict get {cab_part M1 cab_top M7} $design]
set map_square [dict get {cab_part 2 cab_top 12} $design]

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

# Write the vsrc files of the bump feed points
proc write_bumps {} {
  global ir_dir bump_points bump_source_size supply
  set files [dict create VDD [open $ir_dir/cab_top/bumps_VDD.vsrc w] VSS [open $ir_dir/cab_top/bumps_VSS.vsrc w]]
  set counts [dict create VDD 0 VSS 0]
  foreach row [read_table $bump_points net] {
    lassign $row net_name x y
    if {![dict exists $files $net_name]} {
      error "$bump_points: unknown net $net_name"
    }
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    puts [dict get $files $net_name] [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_source_size $volts]
    dict incr counts $net_name
  }
  dict for {net_name channel} $files {
    close $channel
    if {[dict get $counts $net_name] == 0} {
      error "$bump_points holds no $net_name point"
    }
  }
  note "bumps: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS feed points from $bump_points"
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

# Give every cell its power for the solver. In the active modes each cell
# draws its power scaled, and each SRAM its view's power with the stated
# figure added, scaled, or only its leakage while its group stands still
# (sram_idle). In idle every cell draws its leakage. Each partition
# instance draws the power that its own step found for it, over its supply
# pins as the solver spreads it. Returns the power by kind, in watts.
proc set_powers {cells scale mode {partition_powers {}}} {
  global sram_mw
  set scene [sta::cmd_scene]
  set totals [dict create cells 0.0 srams 0.0 partitions 0.0 leakage 0.0]
  foreach entry $cells {
    lassign $entry cell name master
    if {$master eq "cab_part"} {
      if {![dict exists $partition_powers $name]} {
        error "no power of partition $name"
      }
      set power [dict get $partition_powers $name]
      set_pdnsim_inst_power -inst $name -power $power
      dict set totals partitions [expr {[dict get $totals partitions] + $power}]
      continue
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
    set sram [dict exists $sram_mw $master]
    if {$mode eq "idle" || ($sram && $mode eq "sram_idle")} {
      set power $leakage
    } elseif {$sram} {
      set power [expr {$scale * ($total + [dict get $sram_mw $master] * 1e-3)}]
    } else {
      set power [expr {$scale * $total}]
    }
    set kind [expr {$sram ? "srams" : "cells"}]
    dict set totals $kind [expr {[dict get $totals $kind] + $power}]
    set_pdnsim_inst_power -inst $name -power $power
  }
  return $totals
}

proc total_power {totals} {
  return [expr {[dict get $totals cells] + [dict get $totals srams] + [dict get $totals partitions]}]
}

# Draw the drop of the solved rail over the level's outline, when it is the
# worst so far of this step
proc draw_worst {net_name drop label} {
  global ir_dir design map_layer map_square
  if {[info exists ::drawn_drop] && $drop <= $::drawn_drop} {
    return
  }
  set ::drawn_drop $drop
  set path $ir_dir/drop_map_$design.png
  file delete $path
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop Layer $map_layer
  gui::set_heatmap IRDrop GridX $map_square
  gui::set_heatmap IRDrop GridY $map_square
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
    -display_option {{Heat Maps/IR Drop} true} $path
  if {![file exists $path]} {
    error "no drop map written for $label"
  }
  set channel [open $ir_dir/drop_map_$design.txt w]
  puts $channel "drop_map_$design.png: $label, $map_layer nodes"
  close $channel
  note "drop map of $label in $path"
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
  set power [expr {1e3 * [total_power $totals]}]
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

# Solve one case on one rail, record it and draw it if it is the worst
proc run_case {results level instance case net_name totals sources worst_file} {
  set worst [solve $net_name $sources $worst_file]
  record $results $level $instance $case $net_name $totals $worst
  draw_worst $net_name [lindex $worst 0] [string trim "[expr {$instance eq "." ? "" : $instance}] $case $net_name"]
}

# Partition: each copy fed at its own joins, in the functional case, in its
# own shift group, and idle while group 0 shifts. The power of each copy in
# each case goes to the top's run.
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

  # Estimate wires for the cells' power. The solver takes the layers'
  # resistances from this estimate too: without it the top's grid read
  # tens of times its drop.
  estimate_parasitics -placement
  set cells [powered_cells]
  set names [cells_by_name $cells]
  note "[llength $cells] powered cells"

  set results [open_results $ir_dir/cab_part/results.tsv]
  set powers [open $ir_dir/cab_part/powers.tsv w]
  puts $powers "# power of each partition copy by case"
  puts $powers "instance\tcase\tpower_w"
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
      set totals [set_powers $cells $workload_scale active]
      puts $powers [format "%s\tfunc\t%.6e" $instance [total_power $totals]]
      foreach net_name {VDD VSS} {
        run_case $results cab_part $instance func $net_name $totals [dict get $sources $instance $net_name] \
          $ir_dir/cab_part/worst_${instance}_func_$net_name.tsv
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
      set shift_totals [set_powers $cells 1.0 active]
    }
    puts $powers [format "%s\tshift\t%.6e" $instance [total_power $shift_totals]]
    foreach net_name {VDD VSS} {
      run_case $results cab_part $instance $case $net_name $shift_totals [dict get $sources $instance $net_name] \
        $ir_dir/cab_part/worst_${instance}_${case}_$net_name.tsv
    }
  }

  # Every copy idle, its clock stopped, while group 0 shifts
  if {[wanted shift_g0]} {
    set idle_totals [set_powers $cells 1.0 idle]
    foreach instance $instances {
      puts $powers [format "%s\tidle\t%.6e" $instance [total_power $idle_totals]]
      foreach net_name {VDD VSS} {
        run_case $results cab_part $instance shift_g0 $net_name $idle_totals [dict get $sources $instance $net_name] \
          $ir_dir/cab_part/worst_${instance}_shift_g0_$net_name.tsv
      }
    }
  }
  close $results
  close $powers
}

# Read the partitions' power by case
proc partition_powers {} {
  global ir_dir
  set powers [dict create]
  foreach row [read_table $ir_dir/cab_part/powers.tsv instance] {
    lassign $row instance case power
    dict set powers $case $instance $power
  }
  return $powers
}

# Pick each partition's power for one case of the top: the named copy in
# its own case, the others in theirs
proc case_powers {powers partitions active active_case other_case} {
  set result [dict create]
  foreach instance $partitions {
    set case [expr {$instance in $active ? $active_case : $other_case}]
    if {![dict exists $powers $case $instance]} {
      error "no $case power of $instance from the partition's step"
    }
    dict set result $instance [dict get $powers $case $instance]
  }
  return $result
}

# Top: fed at its bumps, with each partition drawing its own case's power
proc top_drop {} {
  global ir_dir activity_dir workload_scale shift_period
  file mkdir $ir_dir/cab_top
  read_layout
  write_bumps
  read_sdc $::env(SDC_FILE)

  # Estimate wires for the cells' power. The solver takes the layers'
  # resistances from this estimate too: without it the top's grid read
  # tens of times its drop.
  estimate_parasitics -placement
  set cells [powered_cells]
  set names [cells_by_name $cells]
  set partitions [lsort [lmap entry [lsearch -all -inline -index 2 $cells cab_part] {lindex $entry 1}]]
  note "[llength $cells] powered cells, partitions $partitions"
  set powers [partition_powers]
  set sources [dict create VDD $ir_dir/cab_top/bumps_VDD.vsrc VSS $ir_dir/cab_top/bumps_VSS.vsrc]
  set results [open_results $ir_dir/cab_top/results.tsv]

  # Functional case
  if {[wanted func]} {
    set counts [annotate_workload $activity_dir/cab_top.tsv $names]
    note "top functional activity: [dict get $counts flop] flops, [dict get $counts gate] clock gates, [dict get $counts port] ports"
    set totals [set_powers $cells $workload_scale active [case_powers $powers $partitions $partitions func func]]
    foreach net_name {VDD VSS} {
      run_case $results cab_top . func $net_name $totals [dict get $sources $net_name] \
        $ir_dir/cab_top/worst_func_$net_name.tsv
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
    annotate_shift $cells [expr {$group == 0}] $group
    set totals [set_powers $cells 1.0 [expr {$group == 0 ? "active" : "sram_idle"}] \
      [case_powers $powers $partitions [list u_part[expr {$group - 1}]] shift idle]]
    foreach net_name {VDD VSS} {
      run_case $results cab_top . $case $net_name $totals [dict get $sources $net_name] \
        $ir_dir/cab_top/worst_${case}_$net_name.tsv
    }
  }
  close $results
}

# Read sign-off's recorded workload power of one level, in mW
proc signoff_power {level} {
  global signoff_record
  if {![file readable $signoff_record]} {
    error "cannot read $signoff_record"
  }
  set channel [open $signoff_record]
  set power {}
  foreach line [split [read $channel] "\n"] {
    lassign [split $line ","] name figure value
    if {$name eq $level && $figure eq "power_mw"} {
      set power $value
    }
  }
  close $channel
  if {![string is double -strict $power]} {
    error "$signoff_record holds no power_mw of $level"
  }
  return $power
}

# Hold each level's functional power, before its scale, to sign-off's
# recorded figure, so that the check draws at least sign-off's current
proc power_floor {} {
  global ir_dir workload_scale record_names
  set lines {}
  set failures 0
  foreach level {cab_part cab_top} {
    set record [signoff_power [dict get $record_names $level]]
    set seen {}
    foreach row [read_table $ir_dir/$level/results.tsv level] {
      lassign $row - instance case net_name power
      if {$case ne "func" || $instance in $seen} {
        continue
      }
      lappend seen $instance
      set unscaled [expr {$power / $workload_scale}]
      set passed [expr {$unscaled >= $record}]
      if {!$passed} {
        incr failures
      }
      lappend lines [format "power %s %s: %.2f mW at 1.0 times the workload, sign-off's record %.2f mW, %s" \
        $level $instance $unscaled $record [expr {$passed ? "pass" : "FAIL"}]]
    }
    if {$seen eq {}} {
      error "no functional result of $level"
    }
  }
  return [list $failures $lines]
}

# Verdict through the hierarchy: each level within its share, and the
# worst top drop with the worst partition drop within the whole limit.
# Writes the summary and a table of every case, rail and level.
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
  set table [open $ir_dir/ir_drop.csv w]
  puts $table "case,rail,level,drop_pct,drop_mv,limit_pct,instance,worst,x,y,verdict"
  lappend lines [format "%-9s %-4s %-26s %-34s %-16s %s" case rail "top grid (<= 2%)" "partition grid (<= 1%)" "sum (<= 3%)" verdict]
  foreach case $cases {
    if {![wanted $case]} {
      continue
    }
    foreach net_name {VDD VSS} {
      set judged {}
      foreach level {cab_top cab_part} {
        set key [list $level $case $net_name]
        if {![dict exists $worst $key]} {
          error "no $level result for $case on $net_name"
        }
        lassign [dict get $worst $key] pct mv instance where x y
        set passed [expr {$pct <= [dict get $limit_pct $level]}]
        dict set judged $level [list $pct $mv $instance $passed]
        puts $table [format "%s,%s,%s,%.3f,%.3f,%.1f,%s,%s,%s,%s,%s" $case $net_name $level $pct $mv \
          [dict get $limit_pct $level] $instance $where $x $y [expr {$passed ? "pass" : "FAIL"}]]
        if {$level eq "cab_top"} {
          lappend places [format "%-9s %-4s %s (%s, %s)" $case $net_name $where $x $y]
        }
      }
      lassign [dict get $judged cab_top] top_pct top_mv - top_passed
      lassign [dict get $judged cab_part] part_pct part_mv part_instance part_passed
      set sum [expr {$top_pct + $part_pct}]
      set sum_passed [expr {$sum <= [dict get $limit_pct sum]}]
      puts $table [format "%s,%s,sum,%.3f,%.3f,%.1f,,,,,%s" $case $net_name $sum [expr {$top_mv + $part_mv}] \
        [dict get $limit_pct sum] [expr {$sum_passed ? "pass" : "FAIL"}]]
      set passed [expr {$top_passed && $part_passed && $sum_passed}]
      if {!$passed} {
        incr failures
      }
      lappend lines [format "%-9s %-4s %-26s %-34s %-16s %s" $case $net_name \
        [format "%.3f%% %.2f mV %s" $top_pct $top_mv [expr {$top_passed ? "pass" : "FAIL"}]] \
        [format "%.3f%% %.2f mV %-8s %s" $part_pct $part_mv $part_instance [expr {$part_passed ? "pass" : "FAIL"}]] \
        [format "%.3f%% %s" $sum [expr {$sum_passed ? "pass" : "FAIL"}]] \
        [expr {$passed ? "PASS" : "FAIL"}]]
    }
  }
  close $table
  set power_lines {}
  if {[wanted func]} {
    lassign [power_floor] power_failures power_lines
    incr failures $power_failures
  }
  set channel [open $ir_dir/summary.txt w]
  foreach level {cab_part cab_top} {
    puts $channel "$level: [results_layout $ir_dir/$level/results.tsv]"
  }
  puts $channel ""
  foreach line [concat $lines [list ""] $power_lines] {
    puts $channel $line
    note $line
  }
  puts $channel "\nWorst place of the top grid"
  foreach place $places {
    puts $channel $place
  }
  puts $channel "\nDrop maps"
  foreach level {cab_part cab_top} {
    set path $ir_dir/drop_map_$level.txt
    if {![file readable $path]} {
      error "no drop map of $level"
    }
    set map [open $path]
    puts $channel [string trim [read $map]]
    close $map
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
      if {$design eq "cab_part"} {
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
