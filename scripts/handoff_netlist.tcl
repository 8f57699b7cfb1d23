# Read-back of a hand-off netlist and its parasitics

set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set report_lines {}
suppress_msg 1212

# Settings of the flow level that built the layout, which name its design
set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
source [file join $flow_dir $::env(LEVEL) setup.tcl]

# Slow-corner cells and macros, and the partition's model for the top
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {$design eq "cab_top"} {
  read_liberty $handoff_dir/lib/cab_part_SS.lib
}

# Netlist, which defines the level's module alone
set netlist $handoff_dir/netlist/$design.v
set channel [open $netlist]
set modules [regexp -all -inline -line {^\s*module\s+([^\s(]+)} [read $channel]]
close $channel
set modules [lmap {line name} $modules {set name}]
if {$modules ne [list $design]} {
  error "$netlist defines the modules {$modules}, not $design alone"
}
read_verilog $netlist
link_design $design
set cells [get_cells *]
puts "handoff: $netlist links, [llength $cells] instances"
lappend report_lines "netlist $design instances [llength $cells]"

# The top refers to the partition by its module name
if {$design eq "cab_top"} {
  set placements [get_cells -quiet -filter "ref_name == cab_part" *]
  set names [lsort [lmap cell $placements {get_full_name $cell}]]
  if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
    error "the top places cab_part as {$names}, not as u_part0 to u_part3"
  }
  foreach cell $placements {
    if {[get_property $cell is_hierarchical]} {
      error "[get_full_name $cell] is defined in $netlist, not referred to by name"
    }
  }
  lappend report_lines "netlist $design refers to cab_part as $names"
  puts "handoff: $design refers to cab_part by name in $names"
}

# Parasitics, each file of the level in turn
set channel [open $::env(HANDOFF_SPEF_LIST)]
set files {}
foreach line [split [read $channel] \n] {
  lassign [split $line \t] spef_level corner name
  if {$spef_level eq $design && $name ni $files} {
    lappend files $name
  }
}
close $channel
if {[llength $files] == 0} {
  error "no parasitics of $design in $::env(HANDOFF_SPEF_LIST)"
}
source [file join [file dirname [file normalize [info script]]] unannotated_drivers.tcl]
foreach name $files {
  read_spef $handoff_dir/spef/$name

  # Count drivers that have loads but no parasitics
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "unreadable parasitic annotation report"
  }
  set missing [unannotated_drivers_with_loads $text]
  if {[llength $missing] > 0} {
    error "$name leaves [llength $missing] drivers with loads unannotated, first [lrange $missing 0 4]"
  }
  lappend report_lines "spef $design $name unannotated $unannotated partial $partial with_loads 0"
  puts "handoff: $name annotates every driver that has loads ($unannotated without loads)"
}

set channel [open $::env(HANDOFF_REPORT) w]
puts $channel [join $report_lines \n]
close $channel
