# Layout picture

set skip_liberty 1
source [file join [file dirname [info script]] common.tcl]

# Draw the layout from its DEF
set stage $::env(STAGE)
read_def $build_dir/$stage.def

# Drop the supply wires in this session only, since they would cover the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
# Draw at a fixed scale, fine enough that single cells show
save_image -resolution 0.12 $report_dir/$stage.png
