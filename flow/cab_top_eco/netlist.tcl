# ECO netlist update

source [file join [file dirname [info script]] .. corners.tcl]
source $flow_dir/cab_top_eco/changes.tcl

# Released top without its fillers
read_db $release_dir/final.odb
set block [ord::get_db_block]
remove_fillers

# Note the released cells with their masters and places, for the ECO's
# own counts and for each later legalization
set channel [open $build_dir/release_cells.tsv w]
foreach inst [$block getInsts] {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

# Note each released net's pins and wiring, so that the ECO can tell the
# nets that need new wires and list those that it routed again
set channel [open $build_dir/release_nets.tsv w]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set box [$wire getBBox]
  puts $channel [list [$net getName] [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [net_pins $net]]
}
close $channel

# Note the partitions' places and their pins' nets
set partition_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cab_part"} {
    continue
  }
  dict set partition_pins [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set partition_pins [$inst getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
}

# Bring in the target netlist: the patched synthesis with the released
# scan. Registers, macro and partition pins, ports and clock-gate enables
# take the target's signals, and released cells that still serve stay.
set eco_target $build_dir/target.v
source $::env(ECO_NETLIST_HOOK)

# Sweep gates that drive nothing
eliminate_dead_logic

# Stop on any change to the partitions, their places or their pins' nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cab_part"} {
    continue
  }
  if {[dict get $partition_pins [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    error "Partition [$inst getName] moved"
  }
  foreach iterm [$inst getITerms] {
    set key [$inst getName]/[[$iterm getMTerm] getName]
    set net [expr {[$iterm getNet] eq "NULL" ? {} : [[$iterm getNet] getName]}]
    if {[dict exists $partition_pins $key] ? [dict get $partition_pins $key] ne $net : $net ne {}} {
      error "Partition pin $key changed its net"
    }
  }
}

# Count what changed against the release
report_changes netlist

write_db $build_dir/eco_netlist.odb
