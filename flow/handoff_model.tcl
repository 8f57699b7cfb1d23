# Hand-off timing model of one corner

source [file join [file dirname [info script]] handoff_design.tcl]

# Model of the constraints' mode at this corner alone. The writer leaves
# every derate out, so the model holds the corner's own delays, and the
# timer that reads it derates them early and late.
write_timing_model -library_name ${design}_$corner_tag -cell_name $design $::env(HANDOFF_MODEL)
puts "handoff: wrote $::env(HANDOFF_MODEL)"

# Record each output's early and late arrival for each clock edge, without
# derates as in the model. The writer gives every arc its late delay alone,
# which a hold check at the receiver would read as the early one.
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
  set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */fakeram*]
}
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
