# Partition views for the top

source [file join [file dirname [info script]] common.tcl]
file mkdir $build_dir/views

# Layout, placed or routed, with constraints that put no driver on the
# ports; a routed one has its tree, which the port budgets follow
set stage place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_db $build_dir/$stage.odb
set ::env(SDC_VIEWS) 1
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/views/${design}_$corner_tag.spef
  read_spef $build_dir/views/${design}_$corner_tag.spef
}

# Abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}

# Timing view of this corner alone
write_timing_model -library_name ${design}_$corner_tag $build_dir/views/${design}_$corner_tag.lib
