# Routed level for the hand-off

source [file join [file dirname [info script]] common.tcl]

# Silence the notes on the clock gates opened below
suppress_message STA 1521

# Final layout
read_def $build_dir/final.def
set block [ord::get_db_block]

# Write the slashes in names plainly, as the netlist and the parasitics give
# them. The DEF escapes only the first slash of a kept module's cell name,
# which the timer would otherwise take for a hierarchy.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# Find this design's parasitics at this corner. The hand-off names each
# level by its design, whichever flow level built it.
set spef {}
set channel [open $::env(HANDOFF_INPUTS)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq $design && [lindex $fields 1] eq $corner_tag} {
    set spef [lindex $fields 3]
  }
}
close $channel
if {$spef eq {}} {
  error "no parasitics of $design at $corner_tag in $::env(HANDOFF_INPUTS)"
}

# Read them with '|' as the divider, so that every slash stays in its name
puts "handoff: $design at $corner_tag with $spef"
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /

# Stop on a driver that has loads but no parasitics
source [file join [file dirname [info script]] .. scripts unannotated_drivers.tcl]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [unannotated_drivers_with_loads $annotation]
if {[llength $missing] > 0} {
  error "[llength $missing] drivers lack parasitics, first [lrange $missing 0 4]"
}

# Open every clock gate's enable and test enable, as the flat timing does.
# The kit's gate passes its rising edge only through an arc without a
# condition, which the timer drops once case analysis holds an enable at 1,
# and the registers behind the gate would go untimed.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin {ENA SE} {
    set_logic_dc [get_pins [get_full_name $gate]/$pin]
  }
}

# Constraints after the tree, with the port-budget helper at hand
source $::env(SIGNOFF_SDC_HELPER)
set ::clock_tree_built 1
puts "handoff: $::env(HANDOFF_SDC) in mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "of the flow"}]"
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
