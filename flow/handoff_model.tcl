# Hand-off timing model of one mode and corner

source [file join [file dirname [info script]] handoff_design.tcl]
source [file join [file dirname [info script]] .. scripts handoff_ports.tcl]
set mode $::env(SIGNOFF_MODE)

# Fold the shift group clocks into the core clock, which then reaches every
# group's registers through the opened group gates. The writer takes only
# clocks defined at ports. Each group edge falls on a core clock edge, so a
# port path meets the same nearest edge pair either way.
if {$mode eq "shift"} {
  set groups [get_clocks -quiet shift_g*]
  if {[llength $groups] != 5} {
    error "shift mode defines [llength $groups] group clocks, not 5"
  }
  delete_generated_clock $groups
  puts "handoff: group clocks folded into clk"
}

# Give each input the edge that the signed-off driving cell makes there,
# without the cell's delay, which the timer that reads the model adds. The
# model's output arcs take no input edge, so an ideal clock edge would make
# every output early.
set channel [open $::env(HANDOFF_SLEWS)]
gets $channel
set count 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name rise fall
  set_input_transition -rise $rise [get_ports $name]
  set_input_transition -fall $fall [get_ports $name]
  incr count
}
close $channel
puts "handoff: edges of $count inputs from $::env(HANDOFF_SLEWS)"

# Model of the constraints' mode at this corner alone. The writer leaves
# every derate out, so the model holds the corner's own delays, and the
# timer that reads it derates the delay arcs early and late.
write_timing_model -library_name ${design}_${mode}_$corner_tag -cell_name $design $::env(HANDOFF_MODEL)
puts "handoff: wrote $::env(HANDOFF_MODEL)"

# Record each input's setup and hold with and without the derates. A
# timer derates no check arc, so the block's own derates must stand in
# the model's checks.
zero_port_budgets $mode
set derated [port_figures $mode]
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
  set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */fakeram*]
}
set nominal [port_figures $mode]
set channel [open $::env(HANDOFF_CHECKS) w]
puts $channel "port\tsetup_derated\tsetup_nominal\thold_derated\thold_nominal"
set count 0
foreach with $derated without $nominal {
  lassign $with direction port - setup - hold
  lassign $without - - - setup_nominal - hold_nominal
  if {$direction eq "input"} {
    puts $channel [join [list $port $setup $setup_nominal $hold $hold_nominal] \t]
    incr count
  }
}
close $channel
puts "handoff: setup and hold of $count inputs with and without derates in $::env(HANDOFF_CHECKS)"

# Record each output's early and late arrival for each clock edge, without
# derates as in the model. The writer gives every arc its late delay alone,
# which a hold check at the receiver would read as the early one.
set channel [open $::env(HANDOFF_EARLY) w]
puts $channel "port\tclock\trise_early\trise_late\tfall_early\tfall_late"
set count 0
foreach port [all_outputs] {
  with_output_to_variable text [list report_arrival -digits 3 $port]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      puts $channel [join [list [get_full_name $port] $clock $rise_early $rise_late $fall_early $fall_late] \t]
      incr count
    }
  }
}
close $channel
puts "handoff: early and late arrivals of $count output edges in $::env(HANDOFF_EARLY)"
