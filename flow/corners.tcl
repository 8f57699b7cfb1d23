# Slow and fast corners in one session

set skip_liberty 1
source [file join [file dirname [info script]] common.tcl]

# Name the corners before any Liberty is read
define_corners slow fast
foreach corner_name {slow fast} {
  set tag [dict get $corner_tags $corner_name]
  foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2[12]*.lib*]] {
      read_liberty -corner $corner_name $file
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner_name $platform_dir/lib/NLDM/$macro.lib
  }
  foreach view $block_libs {
    read_liberty -corner $corner_name [format $view $tag]
  }
}

# Write setup, hold, insertion and skew of each corner
proc report_corners {stage} {
  global report_dir
  set summary [open $report_dir/${stage}_corners.rpt w]
  foreach corner_name {slow fast} {
    set scene [sta::find_scene $corner_name]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set setup_total [sta::total_negative_slack_scene_cmd $scene max]
    set hold_total [sta::total_negative_slack_scene_cmd $scene min]
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $corner_name [expr {min(0, $setup * 1e12)}] [expr {$setup_total * 1e12}] \
      [expr {min(0, $hold * 1e12)}] [expr {$hold_total * 1e12}]]
    puts $summary [format "%s setup_slack_ps %.1f hold_slack_ps %.1f" $corner_name [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    with_output_to_variable latency {report_clock_latency -scenes $corner_name -digits 1}
    with_output_to_variable skew {report_clock_skew -scenes $corner_name -digits 1}
    puts $summary $latency
    puts $summary $skew
    report_checks -path_delay max -scenes $corner_name -group_path_count 10 -digits 1 > $report_dir/${stage}_${corner_name}_setup.rpt
    report_checks -path_delay min -scenes $corner_name -group_path_count 10 -digits 1 > $report_dir/${stage}_${corner_name}_hold.rpt
  }
  close $summary
}
