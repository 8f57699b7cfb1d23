# Setup paths by class

# Read one level's stage at the slow corner: placed layouts with ideal
# clocks, later ones with their tree, and wires estimated from the placement
# until routing and extracted after it.
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set stage $::env(STAGE)

# Count paths within this margin of failing, so that a level that meets
# timing still shows which classes bind
set margin_ps 50
if {[info exists ::env(CLASS_MARGIN_PS)]} {
  set margin_ps $::env(CLASS_MARGIN_PS)
}
set report_file $report_dir/${stage}_classes.rpt
if {[info exists ::env(CLASS_REPORT)]} {
  set report_file $::env(CLASS_REPORT)
}
read_db $build_dir/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${stage}_classes.spef
  read_spef $build_dir/${stage}_classes.spef
}

# Classes, the first match on start or end point deciding. A path that
# starts at an SRAM is an SRAM read wherever it ends.
set classes(cab_part) {
  {sram_read start {u_level*/u_macro*}}
  {port start {<port>}}
  {port end {<port>}}
  {bank_read_modify_write end {u_bank* u_level*}}
  {root_and_descent end {u_root/* u_descent/* u_leaf/*}}
  {queue_and_clear end {u_queue/* u_clear/*}}
}
set classes(cab_top) {
  {sram_read start {u_table*/u_macro* u_publish_*/u_macro*}}
  {port start {<port>}}
  {port end {<port>}}
  {partition start {u_part*}}
  {partition end {u_part*}}
  {register_port end {u_reg_port/* u_reg_core/* u_regs/*}}
  {register_port start {u_reg_port/* u_reg_core/* u_regs/*}}
  {egress end {u_egress/* u_result_queue/* u_publish_*}}
  {dispatch_and_spine end {u_dispatch/* u_spine/*}}
  {ingress_and_table end {u_ingress/* u_order_table/* u_table*}}
}

# Name a path's class from its two ends
proc path_class {rules start end} {
  foreach rule $rules {
    lassign $rule name side patterns
    set point [expr {$side eq "start" ? $start : $end}]
    foreach pattern $patterns {
      if {($pattern eq "<port>" && [string first / $point] < 0) || [string match $pattern $point]} {
        return $name
      }
    }
  }
  return other
}

# Collect every endpoint within the margin once
set totals [dict create]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin_ps * 1e-12}]] -sort_by_slack] {
  set slack [expr {[$path_end slack] * 1e12}]
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path_end pin]]
  set class [path_class $classes($design) $start $end]
  if {![dict exists $totals $class]} {
    dict set totals $class [list 0 $slack 0.0 $start $end]
  }
  lassign [dict get $totals $class] endpoints worst total first_start first_end
  dict set totals $class [list [expr {$endpoints + 1}] [expr {min($worst, $slack)}] [expr {$total + min(0.0, $slack)}] $first_start $first_end]
  incr count
}

# Write the table with the area of the stage
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set channel [open $report_file w]
puts $channel "$level $stage slow setup, [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps worst, $count endpoints within $margin_ps ps"
puts $channel [format "cells %d cell_area_um2 %.1f slvt_pct %.1f" $cells $cell_area [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $channel [format "%-24s %9s %9s %11s  %s" class endpoints worst_ps tns_ps "worst path"]
foreach class [lsort [dict keys $totals]] {
  lassign [dict get $totals $class] endpoints worst total first_start first_end
  puts $channel [format "%-24s %9d %9.1f %11.1f  %s -> %s" $class $endpoints $worst $total $first_start $first_end]
}
close $channel
puts "path_classes: $report_file"
