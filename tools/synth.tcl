# Synthesis of one level

# Settings from make
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
set threads $env(SYNTH_THREADS)
file mkdir $out_dir
puts "synthesis: $top into $out_dir"

# Read libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar cells
# DFFHQx4 has no scan twin, and the scan swap needs one for every flop.
set_dont_use $env(SYNTH_DONT_USE)

# Keep wrapper hierarchy
# Clock gates, synchronizers and clock muxes stay modules of their own, so
# that constraints and crossing checks find them by instance. Name only the
# wrappers that the sources instantiate, because a missing one is an error.
set kept {}
foreach module $env(SYNTH_KEEP_MODULES) {
  foreach source $env(SYNTH_SOURCES) {
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {[regexp "(^|\n)\\s*$module\\s+(#\\s*\\(|\\w)" $text]} {
      lappend kept $module
      break
    }
  }
}
puts "synthesis: wrappers kept: $kept"
if {[llength $kept] > 0} {
  set_keep_hierarchy -ports $kept
}

# Name flattened cells by their instance path
set_flatten_separator /

# Keep registers
# Constant and equal registers stay, so that every RTL register has a cell.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Name reset inputs
if {[llength $env(SYNTH_RESETS)] > 0} {
  set_reset_inputs $env(SYNTH_RESETS)
}

# Read sources
set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_SOURCES)
link_design

# Hold every instantiated clock gate
# An always enabled gate would go otherwise. Gates stand only in the clock
# gate wrapper, as its cell u_cell.
set gates {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
puts "synthesis: [llength $gates] instantiated clock gates held"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Read constraints
# The constraints source the sign-off command's own helper from its folder.
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# Write netlist and reference
file mkdir $out_dir/reports
write_netlist $env(SYNTH_NETLIST)
write_register_record $out_dir/reports/synth_registers.tsv
write_reference -findings $out_dir/synth_reference.findings $out_dir/synth_reference.v

# Write reports
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_checks -path_count 3 > $out_dir/reports/synth_paths.rpt
report_estimate -path_count 3 > $out_dir/reports/synth_estimate.rpt
report_check_types > $out_dir/reports/synth_design_rules.rpt
report_self_check > $out_dir/reports/synth_self_check.rpt
puts "synthesis: worst slack [worst_slack]"
