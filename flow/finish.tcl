# Finishing stage

set skip_liberty 1
source [file join [file dirname [info script]] common.tcl]

# Routed design
read_db $build_dir/route.odb

# Fill every gap in the rows, as the layout decks want. Fillers come in
# each threshold voltage, since a gap between LVT cells needs an LVT one.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Stop on a supply that does not reach every cell
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "Supply $net is not connected throughout"
  }
}

# Final database, layout and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v

# Stream the layout with the kit's cell layouts, keeping cells as
# instances. The SRAMs have no layout in the kit and stay empty cells.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform_dir/lef/$macro.lef
}

# Name the block views by absolute paths, since the reader takes relative
# ones from the DEF's folder
foreach view $block_lefs {
  lappend lefs [file normalize $view]
}

# Cell layouts of the kit, and the layouts of hardened blocks
set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set block_layouts {}
if {[info exists ::env(BLOCK_GDS)]} {
  foreach path $::env(BLOCK_GDS) {
    lappend block_layouts [file normalize $path]
  }
}

# Stream
exec $::env(KLAYOUT) -zz -rd def_file=$build_dir/final.def -rd gds_file=$build_dir/final.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=[join $lefs ,] \
  -rd cell_layouts=[join $cell_layouts ,] -rd block_layouts=[join $block_layouts ,] \
  -rd empty_cells=fakeram.* -rd top=$design \
  -r $flow_dir/stream.py >@ stdout 2>@ stderr

# Summary
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set report [open $report_dir/finish_summary.rpt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "fillers $fillers"
puts $report "cells_without_fillers [expr {[llength [$block getInsts]] - $fillers}]"
puts $report "gds [file size $build_dir/final.gds]"
close $report
