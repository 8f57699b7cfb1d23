# Hand-off abstract of the top

set skip_liberty 1
source [file join [file dirname [info script]] common.tcl]

# Final layout
read_def $build_dir/final.def
set block [ord::get_db_block]

# Give the supply pins every mesh stripe on the bump layers. The DEF's pins
# hold only the top layer's stripes, and the abstract takes its pins from
# them.
set supply_layers {M8 M9}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set terms [$net getBTerms]
  if {[llength $terms] != 1} {
    error "$name has [llength $terms] pins in the DEF"
  }
  set term [lindex $terms 0]
  set shapes [dict create]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      dict set shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set added 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} {
        continue
      }
      set layer [$box getTechLayer]
      set key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $shapes $key]} {
        continue
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      dict set shapes $key 1
      incr added
    }
  }
  puts "handoff: $name keeps [expr {[dict size $shapes] - $added}] pin shapes and gains $added stripes on $supply_layers"
}

# Abstract with every used layer blocked over the block
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: wrote $::env(HANDOFF_LEF)"
