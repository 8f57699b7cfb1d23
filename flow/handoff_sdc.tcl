# Hand-off constraints of one level, mode and corner

source [file join [file dirname [info script]] handoff_design.tcl]
set mode $::env(SIGNOFF_MODE)

# Find the rising edge's latency at a register clock pin, midway between
# early and late
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $line -> name early late] && $name eq $clock} {
      return [format %.1f [expr {($early + $late) / 2.0}]]
    }
  }
  error "no rising edge of $clock at [get_full_name $pin]"
}

# Write the constraints as read, leaving out the session's opened gates
set reference_file $::env(HANDOFF_SDC)
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  set reference_file $::env(HANDOFF_SDC_OUT)
  write_sdc -no_timestamp -digits 4 $reference_file.raw
  set channel [open $reference_file.raw]
  set kept {}
  foreach line [split [string trimright [read $channel]] \n] {
    if {![string match set_logic_dc* $line]} {
      lappend kept $line
    }
  }
  close $channel
  set channel [open $reference_file w]
  puts $channel [join $kept \n]
  close $channel
  file delete $reference_file.raw
  puts "handoff: wrote $reference_file"
}

# Find the register that each clock's port budgets count from
set references [dict create]
set channel [open $reference_file]
foreach line [split [read $channel] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$clock has two reference registers in $reference_file"
    }
    dict set references $clock $pin
  }
}
close $channel
if {[dict size $references] == 0} {
  error "no port budget counts from a register in $reference_file"
}

# Record the mean arrival, the reference register's and the register
# nearest the mean at this corner, and the worst slacks
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "level $design"
puts $figures "mode $mode"
puts $figures "corner $corner_tag"
puts $figures "constraints [file normalize $::env(HANDOFF_SDC)]"
puts $figures "parasitics $spef"
dict for {clock pin} $references {
  set mean [format %.1f [mean_clock_arrival $clock]]
  set nearest [lindex [at_mean_arrival $clock] 3]
  set line "clock $clock mean_ps $mean reference_pin $pin reference_ps [arrival [get_pins $pin] $clock]"
  append line " nearest_pin [get_full_name $nearest] nearest_ps [arrival $nearest $clock]"
  puts $figures $line
  puts "handoff: $line"
}
foreach {check side} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp "worst slack $side (\[-\\d.\]+)" $text -> slack]} {
    error "no $check slack: $text"
  }
  puts $figures "${check}_slack_ps $slack"
  puts "handoff: $design $mode $corner_tag worst $check slack $slack ps"
}
close $figures

# Record the edge that the constraints' driving cells give at each input,
# which the timing model is written with
if {[info exists ::env(HANDOFF_SLEWS)]} {
  set channel [open $::env(HANDOFF_SLEWS) w]
  puts $channel "port\trise\tfall"
  foreach port [all_inputs] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    puts $channel [join [list [get_full_name $port] [format %.3f $rise] [format %.3f $fall]] \t]
  }
  close $channel
  puts "handoff: input edges in $::env(HANDOFF_SLEWS)"
}
