# Flat port figures of the top

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set top_netlist $::env(HANDOFF_TOP_NETLIST)
set part_netlist $::env(HANDOFF_PART_NETLIST)
set partitions {u_part0 u_part1 u_part2 u_part3}
set macro_masters {fakeram7_2048x39 fakeram_32x46 fakeram7_64x256 fakeram_256x128}
foreach id {1212 1521} {
  suppress_msg $id
}
source [file join [file dirname [file normalize [info script]]] handoff_ports.tcl]
source [file join [file dirname [file normalize [info script]]] unannotated_drivers.tcl]

# Cells and macros of this corner
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Top linked with the partition's netlist
read_verilog $part_netlist
read_verilog $top_netlist
link_design cab_top
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [llength [get_cells -quiet $partition/*]] == 0} {
    error "$partition is not linked to the cab_part netlist"
  }
}
set known [dict create]
foreach lib_cell [get_lib_cells */*] {
  dict set known [get_name $lib_cell] 1
}
set unknown [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {![dict exists $known [get_property $cell ref_name]]} {
    dict set unknown [get_property $cell ref_name] 1
  }
}
if {[dict size $unknown] > 0} {
  error "cells without Liberty: [dict keys $unknown]"
}
puts "handoff: $top_netlist linked with $part_netlist in $partitions"

# Parasitics of both levels at this corner, as the views were made
set files [dict create]
set channel [open $::env(HANDOFF_INPUTS)]
foreach line [split [read $channel] \n] {
  lassign [split $line \t] level spef_corner source normalized
  if {$spef_corner eq $corner} {
    dict set files $level $normalized
  }
}
close $channel
foreach level {cab_top cab_part} {
  if {![dict exists $files $level]} {
    error "no parasitics of $level at $corner in $::env(HANDOFF_INPUTS)"
  }
}
read_spef [dict get $files cab_top]
foreach partition $partitions {
  read_spef -path $partition [dict get $files cab_part]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [unannotated_drivers_with_loads $annotation]
if {[llength $missing] > 0} {
  error "[llength $missing] drivers lack parasitics, first [lrange $missing 0 4]"
}
puts "handoff: parasitics [dict get $files cab_top] and, in each partition, [dict get $files cab_part]"

# Open every clock gate's enables, as the flat timing does
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin {ENA SE} {
    set_logic_dc [get_pins [get_full_name $gate]/$pin]
  }
}

# Signed-off constraints of the mode after the tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "handoff: $::env(HANDOFF_SDC) in mode $mode, clocks [lmap clock [all_clocks] {get_name $clock}]"

# Figures at every port with zero budgets
zero_port_budgets $mode
set lines [port_figures $mode]
set channel [open $::env(HANDOFF_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts "handoff: flat figures of [llength $lines] ports at $corner in $mode in $::env(HANDOFF_REPORT)"
