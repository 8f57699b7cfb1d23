# Read-back of the hand-off abstracts and timing models

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set report_lines {}
suppress_message STA 1212
source [file join [file dirname [file normalize [info script]]] handoff_ports.tcl]

# Clock periods of the top's constraints in each mode, with the release's
# core period, and the driver and load that they put on every port
set core_period $::env(HANDOFF_PERIOD_PS)
set clock_periods [dict create func [list clk $core_period rclk 10000] capture [list clk $core_period] shift {clk 2000}]
set port_driver BUFx4_ASAP7_75t_R
set output_load 10

# Abstracts of both levels
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $handoff_dir/lef/cab_part.lef
read_lef $handoff_dir/lef/cab_top.lef
set db [ord::get_db]

# Hold each abstract's supply pins to their use and layers
foreach {design layers} {cab_part {} cab_top {M8 M9}} {
  set master [$db findMaster $design]
  if {$master eq "NULL"} {
    error "$handoff_dir/lef/$design.lef holds no $design"
  }
  foreach {name use} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $name]
    if {$term eq "NULL"} {
      error "$design has no pin $name"
    }
    if {[$term getSigType] ne $use} {
      error "$design pin $name is [$term getSigType], not $use"
    }
    set found {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend found [[$box getTechLayer] getName]
      }
    }
    set found [lsort -unique $found]
    foreach layer $layers {
      if {$layer ni $found} {
        error "$design pin $name has no shape on $layer"
      }
    }
    lappend report_lines "abstract $design $name $use [join $found ,]"
    puts "handoff: $design $name is $use on [join $found {, }]"
  }
}

# Timing models of this corner, and the kit's buffers for the port drivers
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*] {
  read_liberty $file
}
set libraries [dict create cab_part cab_part_$corner cab_top cab_top_${mode}_$corner]
dict for {design library} $libraries {
  read_liberty $handoff_dir/lib/$library.lib
}

# Hold each model's signal pins to its abstract's. A bus appears in the
# model as a whole and bit by bit, and a model may list the supplies.
foreach design {cab_part cab_top} {
  set library [dict get $libraries $design]
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    error "$handoff_dir/lib/$library.lib holds no $design"
  }
  set model_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  set abstract_pins {}
  set buses {}
  foreach term [[$db findMaster $design] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    lappend abstract_pins [$term getName]
    if {[regexp {^(.+)\[\d+\]$} [$term getName] -> bus]} {
      lappend buses $bus
    }
  }
  set missing {}
  foreach name $abstract_pins {
    if {$name ni $model_pins} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $model_pins {
    if {$name ni $abstract_pins && $name ni $buses && $name ni {VDD VSS}} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "$design: pins of the abstract missing in the model {$missing}, pins of the model missing in the abstract {$extra}"
  }
  lappend report_lines "pins $library [llength $abstract_pins]"
  puts "handoff: $design abstract and model $library agree on [llength $abstract_pins] signal pins"
}

# Harness that places the top as a block
set master [$db findMaster cab_top]
set directions [dict create]
set widths [dict create]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
  set name [$term getName]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name index]} {
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set widths $name [expr {max($width, $index + 1)}]
  }
  dict set directions $name $direction
}
set harness $::env(HANDOFF_WORK)/harness_${mode}_$corner.v
set channel [open $harness w]
puts $channel "module handoff_harness ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  if {[dict exists $widths $name]} {
    puts $channel "  $direction \[[expr {[dict get $widths $name] - 1}]:0\] $name;"
  } else {
    puts $channel "  $direction $name;"
  }
}
puts $channel "  cab_top u_block ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $harness
link_design handoff_harness
puts "handoff: $harness links the top's abstract and model [dict get $libraries cab_top]"

# Time the ports as the top's constraints meet them in this mode, with
# their derates on the model's arcs
dict for {clock period} [dict get $clock_periods $mode] {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $output_load [all_outputs]
foreach {side factor} {early 0.95 late 1.05} {
  set_timing_derate -$side -cell_delay $factor
  set_timing_derate -$side -net_delay $factor
}

# Figures at every port with zero budgets
zero_port_budgets $mode
set report_lines [concat $report_lines [port_figures $mode]]
set channel [open $::env(HANDOFF_REPORT) w]
puts $channel [join $report_lines \n]
close $channel
puts "handoff: model figures at $corner in $mode in $::env(HANDOFF_REPORT)"

