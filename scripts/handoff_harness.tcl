# Read-back of the hand-off abstracts and timing models

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set flat_report $::env(HANDOFF_FLAT)
set report_lines {}
suppress_message STA 1212

# Clock period and output load of the top's constraints in func
set clock_period 1176
set output_load 10
set clock_driver BUFx4_ASAP7_75t_R

# Largest gap between the model and flat timing at a port, in ps
set tolerance_ps 10.0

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

# Timing models of this corner, and the kit's buffers for the clock driver
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*] {
  read_liberty $file
}
read_liberty $handoff_dir/lib/cab_part_$corner.lib
read_liberty $handoff_dir/lib/cab_top_$corner.lib

# Hold each model's signal pins to its abstract's. A bus appears in the
# model as a whole and bit by bit, and a model may list the supplies.
foreach design {cab_part cab_top} {
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    error "$handoff_dir/lib/${design}_$corner.lib holds no $design"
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
  lappend report_lines "pins $design $corner [llength $abstract_pins]"
  puts "handoff: $design abstract and $corner model agree on [llength $abstract_pins] signal pins"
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
set harness $::env(HANDOFF_WORK)/harness_$corner.v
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
puts "handoff: $harness links the top's abstract and $corner model"

# Time the ports as the top's constraints meet them in func, with their
# derates on the model's arcs
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_driving_cell -lib_cell $clock_driver -pin Y [get_ports clk]
set_load $output_load [all_outputs]
set_output_delay 0 -clock clk [all_outputs]
foreach {side factor} {early 0.95 late 1.05} {
  set_timing_derate -$side -cell_delay $factor
  set_timing_derate -$side -net_delay $factor
}

# Find the arrival at a port on its worst path of one side
proc arrival_at {port side} {
  with_output_to_variable text [list report_checks -path_delay $side -to [get_ports $port] -digits 1]
  if {![regexp {([-\d.]+)\s+data arrival time} $text -> time]} {
    error "no $side path to $port: $text"
  }
  return $time
}

# Register-to-port figures of the model
foreach port {msg_valid msg_data[48]} {
  foreach side {max min} {
    set time [arrival_at $port $side]
    lappend report_lines "model $corner $side clk $port $time"
    puts "handoff: model at $corner, clk to $port, $side arrival $time ps"
  }
}

# Compare with the flat timing's message paths at this corner
set compared 0
set failures 0
if {$flat_report ne ""} {
  set channel [open $flat_report]
  set side {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> port]} {
      set side {}
    } elseif {[regexp {^Path Type: (max|min)} $line -> side]} {
    } elseif {$side ne {} && [regexp {^\s*([-\d.]+)\s+data arrival time} $line -> flat]} {
      set model [arrival_at $port $side]
      set difference [expr {$model - $flat}]
      set verdict [expr {abs($difference) <= $tolerance_ps ? "agrees" : "DIFFERS"}]
      if {$verdict ne "agrees"} {
        incr failures
      }
      set line [format "compare %s %s clk %s model %.1f flat %.1f difference %+.1f %s" \
        $corner $side $port $model $flat $difference $verdict]
      lappend report_lines $line
      puts "handoff: $line"
      incr compared
      set side {}
    }
  }
  close $channel
  if {$compared != 2} {
    error "$flat_report gave $compared message paths, not a setup and a hold path"
  }
}

set channel [open $::env(HANDOFF_REPORT) w]
puts $channel [join $report_lines \n]
close $channel
if {$failures > 0} {
  error "the $corner model differs from flat timing by more than $tolerance_ps ps at $failures ports"
}
