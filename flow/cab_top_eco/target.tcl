# ECO target netlist

set skip_liberty 1
source [file join [file dirname [info script]] .. common.tcl]

# Patched netlist
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# Swap every flop for its scan twin, as the released floorplan did
source $flow_dir/scan_swap.tcl

# Index the cells by the names that the chain list uses
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# Read the released segments
set segments {}
set channel [open $release_dir/scan_chains.tsv]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[lindex $line 0] eq "segment"} {
    lappend segments $line
  }
}
close $channel

# Stitch each segment as the released layout has it. Flops that the patch
# removed drop out and their neighbours join up.
set chained 0
set dropped {}
foreach record $segments {
  set p [dict get $record partition]
  set c [dict get $record chain]
  set net [[[$block findInst u_part$p] findITerm "scan_out\[$c\]"] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set last $net
  foreach name [dict get $record flops] {
    if {![dict exists $by_name $name]} {
      lappend dropped $name
      continue
    }
    set flop [dict get $by_name $name]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $last
    set output [$flop findITerm QN]
    set last [$output getNet]
    if {$last eq "NULL"} {
      set last [odb::dbNet_create $block "scan_eco_[llength [$block getNets]]"]
      $output connect $last
    }
    incr chained
  }
  if {$last ne $net} {
    foreach sink $sinks {
      $sink disconnect
      $sink connect $last
    }
  }
}

# List the flops on no released segment: new ones, and those left out
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
      lappend unchained [string map {\\ {}} [$inst getName]]
    }
  }
}

# Report
set report [open $report_dir/target_scan.rpt w]
puts $report "released_segments [llength $segments]"
puts $report "flops_restitched $chained"
puts $report "flops_dropped [llength $dropped]"
puts $report "flops_unchained [llength $unchained]"
foreach name $dropped {
  puts $report "dropped $name"
}
foreach name $unchained {
  puts $report "unchained $name"
}
close $report
puts "Target: $chained flops on the released segments, [llength $dropped] dropped, [llength $unchained] not chained"

write_verilog $build_dir/target.v
