# Flat timing of the top

set start_time [clock seconds]

# Settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting FLAT_TIMING_MODE func]
set corner [setting FLAT_TIMING_CORNER SS]
set out_dir [setting FLAT_TIMING_OUT build/flattiming]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set top_netlist [setting FLAT_TIMING_TOP_NETLIST build/cab_top/final.v]
set part_netlist [setting FLAT_TIMING_PART_NETLIST build/cab_part/final.v]
set top_spef [setting FLAT_TIMING_TOP_SPEF build/cab_top/route.spef]
set part_spef [setting FLAT_TIMING_PART_SPEF build/cab_part/route.spef]
set sdc_files [setting FLAT_TIMING_SDC constraints/cab_top.sdc]
set partitions {u_part0 u_part1 u_part2 u_part3}
set macro_masters {fakeram7_2048x39 fakeram_32x46 fakeram7_64x256 fakeram_256x128}
set core_clock_patterns {clk shift_g*}

# Limits of the specification, in ps
set insertion_limit 600.0
set skew_limit 100.0
set shift_offset 2000.0
set shift_offset_tolerance 150.0

# Silence the kit's Liberty warnings and the notes on the opened clock gates
foreach id {1212 1521} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA $id
  } else {
    suppress_msg $id
  }
}

set name ${mode}_${corner}
file mkdir $out_dir
set summary_lines [list "cab_top flat timing, mode $mode, corner $corner"]
set verdicts {}

# Report a step with the time spent so far
proc progress {text} {
  puts "flat timing $::mode $::corner: $text ([expr {[clock seconds] - $::start_time}] s)"
}

# Add a figure to the summary
proc note {key value} {
  lappend ::summary_lines [format "%-28s %s" $key $value]
}

# Record the verdict on one target
proc judge {target passed detail} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  lappend ::verdicts "$word $target: $detail"
  progress "$word $target: $detail"
}

# Write the summary, then leave with the verdict
proc finish {} {
  set failed [expr {[llength $::verdicts] == 0}]
  foreach line $::verdicts {
    if {[string match FAIL* $line]} {
      set failed 1
    }
  }
  set result [expr {$failed ? "FAIL" : "PASS"}]
  set file [open $::out_dir/$::name.summary w]
  puts $file [join $::summary_lines \n]
  puts $file ""
  puts $file [join $::verdicts \n]
  puts $file "RESULT $result"
  close $file
  progress "RESULT $result, summary in $::out_dir/$::name.summary"
  exit $failed
}

# Run one step's report into a file and into a variable
proc capture {file command} {
  with_output_to_variable text $command
  if {$file ne ""} {
    set handle [open $file w]
    puts $handle $text
    close $handle
  }
  return $text
}

# Round a time for the reports
proc format_ps {value} {
  format %.1f $value
}

# Run the check; anything that stops it is a failure
set stopped [catch {
  # Check the inputs
  if {$mode ni {func shift capture}} {
    error "unknown mode $mode"
  }
  if {$corner ni {SS FF}} {
    error "unknown corner $corner"
  }
  foreach file [concat $top_netlist $part_netlist $top_spef $part_spef $sdc_files] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
    note input "$file ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
  }

  note timer [file tail [info nameofexecutable]]

  # Read one corner's Liberty
  # The SRAMs have a typical view only, which the SDC derates.
  progress "reading $corner Liberty"
  foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
      read_liberty $file
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  if {[llength [get_lib_cells -quiet */cab_part]] > 0} {
    error "a Liberty view of cab_part is loaded, so the partitions would not be read as netlists"
  }

  # Link the top with the partition netlist
  progress "linking $top_netlist with $part_netlist"
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design cab_top
  foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "cab_part"} {
      error "$partition is not linked to the cab_part netlist"
    }
    if {[llength [get_cells -quiet $partition/*]] == 0} {
      error "$partition is empty"
    }
  }

  # Stop on a cell without Liberty, which the linker would leave as a black box
  set known {}
  foreach lib_cell [get_lib_cells */*] {
    dict set known [get_name $lib_cell] 1
  }
  set leaf_count 0
  set unknown {}
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    incr leaf_count
    set reference [get_property $cell ref_name]
    if {![dict exists $known $reference]} {
      dict set unknown $reference 1
    }
  }
  if {[dict size $unknown] > 0} {
    error "cells without Liberty: [dict keys $unknown]"
  }
  note leaf_cells $leaf_count

  # Read the parasitics of both levels, one copy for each partition
  progress "reading parasitics $top_spef"
  read_spef $top_spef
  foreach partition $partitions {
    progress "reading parasitics $part_spef for $partition"
    read_spef -path $partition $part_spef
  }

  # Count drivers without parasitics
  # A driver without loads (an adder's unused carry) has nothing to annotate.
  set text [capture "" {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
    error "unreadable parasitic annotation report"
  }
  set section ""
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    set pin_name [string trim $line]
    if {$pin_name eq "" || $section eq ""} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    set loads 1
    if {$section eq "none" && [llength $pin] == 1} {
      set loads 0
      foreach net [get_nets -quiet -of_objects $pin] {
        incr loads [llength [get_ports -quiet -of_objects $net]]
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_full_name $other] ne $pin_name} {
            incr loads
          }
        }
      }
    }
    if {$loads > 0} {
      lappend missing $pin_name
    }
  }
  note unannotated_drivers "[llength $missing] with loads ($unannotated_count unannotated, $partial_count partial)"
  if {[llength $missing] > 0} {
    error "[llength $missing] drivers lack parasitics, first [lrange $missing 0 4]"
  }

  # Open every clock gate's enable and test enable
  # The kit's clock gate gives its rising edge only through an arc without
  # a condition, and the timer drops that arc as soon as a condition of the
  # other arcs holds. An enable held at 1 by the mode's case analysis would
  # then stop the rising edge and leave every register behind the gate
  # untimed. The enables are set to unknown ahead of the SDC, so that the
  # registers behind the gates also count for the port budgets' mean
  # arrival.
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  foreach gate $gates {
    foreach pin {ENA SE} {
      set_logic_dc [get_pins [get_full_name $gate]/$pin]
    }
  }
  note clock_gate_enables_unknown [llength $gates]

  # Read the constraints of the mode after the tree
  progress "reading [join $sdc_files] in mode $mode"
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  foreach file $sdc_files {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]

  # Find each clock's rising edge
  set edges {}
  foreach line [split [capture "" {report_clock_properties}] \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> clock period rise fall]} {
      dict set edges $clock $rise
    }
  }
  foreach clock [all_clocks] {
    if {![dict exists $edges [get_name $clock]]} {
      error "no waveform for clock [get_name $clock]"
    }
  }
  note clocks [dict keys $edges]
  note clk_period_ps [format_ps [get_property [get_clocks clk] period]]

  # Setup and hold
  progress "timing setup and hold"
  foreach {check side} {setup max hold min} {
    set text [capture "" [list report_worst_slack -$side -digits 2]]
    if {![regexp "worst slack $side (\\S+)" $text -> worst] || ![string is double -strict $worst]} {
      error "no $check slack: $text"
    }
    set text [capture "" [list report_tns -$side -digits 2]]
    if {![regexp "tns $side (\\S+)" $text -> total] || ![string is double -strict $total]} {
      error "no $check total: $text"
    }
    capture $out_dir/${name}_$check.rpt [list report_checks -path_delay $side -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    set text [capture "" [list report_checks -path_delay $side -format short -sort_by_slack]]
    if {![regexp -line {^Startpoint: (\S+)} $text -> from] || ![regexp -line {^Endpoint: (\S+)} $text -> to]} {
      error "no worst $check path"
    }
    note ${check}_wns_ps [format_ps [expr {min(0.0, $worst)}]]
    note ${check}_tns_ps [format_ps $total]
    note ${check}_worst_slack_ps [format_ps $worst]
    note ${check}_worst_path "$from -> $to"
    judge $check [expr {$worst >= 0.0}] "worst slack [format_ps $worst] ps, total [format_ps $total] ps"
  }

  # Clock arrival at every register and SRAM clock pin
  # The latency is the arrival less the clock's ideal edge, so that a shift
  # group's clock counts from the core pin like the core clock.
  progress "measuring clock arrival"
  set sinks {}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    set text [capture "" [list report_arrival $pin]]
    set record {}
    set other 0
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $line -> clock early late]} {
        continue
      }
      set core 0
      foreach pattern $core_clock_patterns {
        if {[string match $pattern $clock]} {
          set core 1
        }
      }
      if {!$core} {
        set other 1
        continue
      }
      set edge [dict get $edges $clock]
      if {$record eq {} || [lindex $record 2] < $late - $edge} {
        set record [list $clock [expr {$early - $edge}] [expr {$late - $edge}]]
      }
    }

    # Leave out registers of another clock, such as the register port's in func
    if {$record eq {} && !$other} {
      lappend unclocked $pin_name
    } elseif {!$other} {
      lappend record [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
      dict set sinks $pin_name $record
    }
  }
  note register_clock_pins "[llength [all_registers -clock_pins]], [dict size $sinks] on the core clock"
  judge clocked [expr {[llength $unclocked] == 0}] \
    [string trim "[llength $unclocked] register clock pins reached by no rising clock edge [lrange $unclocked 0 4]"]
  if {[dict size $sinks] == 0} {
    error "no register is clocked from the core pin"
  }

  # Insertion and skew through the hierarchy
  # Insertion takes the late arrival; skew the spread of the midpoints
  # between early and late, so that the derates do not count as skew.
  set clock_file [open $out_dir/${name}_clock.rpt w]
  puts $clock_file [format "%-10s %8s %8s %8s %8s  %s" level sinks min_ps mean_ps max_ps "latest sink"]
  set levels [concat top $partitions]
  foreach level $levels {
    set level_min($level) {}
    set level_max($level) {}
    set level_sum($level) 0.0
    set level_count($level) 0
  }
  set insertion -1e9
  set low 1e9
  set high -1e9
  set flop_low 1e9
  set flop_high -1e9
  dict for {pin_name record} $sinks {
    lassign $record clock early late macro
    set middle [expr {($early + $late) / 2.0}]
    if {!$macro} {
      set flop_low [expr {min($flop_low, $middle)}]
      set flop_high [expr {max($flop_high, $middle)}]
    }
    if {$late > $insertion} {
      set insertion $late
      set insertion_pin $pin_name
    }
    if {$middle < $low} {
      set low $middle
      set low_pin $pin_name
    }
    if {$middle > $high} {
      set high $middle
      set high_pin $pin_name
    }
    set level top
    regexp {^(u_part\d)/} $pin_name -> level
    if {$level_min($level) eq "" || $middle < $level_min($level)} {
      set level_min($level) $middle
    }
    if {$level_max($level) eq "" || $middle > $level_max($level)} {
      set level_max($level) $middle
      set level_latest($level) $pin_name
    }
    set level_sum($level) [expr {$level_sum($level) + $middle}]
    incr level_count($level)
  }
  foreach level $levels {
    if {$level_count($level) == 0} {
      continue
    }
    puts $clock_file [format "%-10s %8d %8.1f %8.1f %8.1f  %s" $level $level_count($level) $level_min($level) \
      [expr {$level_sum($level) / $level_count($level)}] $level_max($level) $level_latest($level)]
  }
  set skew [expr {$high - $low}]
  puts $clock_file ""
  puts $clock_file "insertion_ps [format_ps $insertion] at $insertion_pin"
  puts $clock_file "skew_ps [format_ps $skew] from $low_pin ([format_ps $low]) to $high_pin ([format_ps $high])"
  puts $clock_file "skew_without_srams_ps [format_ps [expr {$flop_high - $flop_low}]]"
  note insertion_ps "[format_ps $insertion] at $insertion_pin"
  note skew_ps "[format_ps $skew] from $low_pin to $high_pin"
  note skew_without_srams_ps [format_ps [expr {$flop_high - $flop_low}]]
  judge insertion [expr {$insertion <= $insertion_limit}] "[format_ps $insertion] ps against $insertion_limit"
  judge skew [expr {$skew <= $skew_limit}] "[format_ps $skew] ps against $skew_limit"

  # Offsets between consecutive shift groups
  # Every register of group N+1 must see its edge 2 ns after every register
  # of group N, within the tolerance, so the extremes of both groups count.
  if {$mode eq "shift"} {
    set groups {shift_g0 shift_g1 shift_g2 shift_g3 shift_g4}
    foreach group $groups {
      set group_min($group) {}
      set group_max($group) {}
      set group_sum($group) 0.0
      set group_count($group) 0
    }
    dict for {pin_name record} $sinks {
      lassign $record clock early late
      if {$clock ni $groups} {
        continue
      }
      set arrival [expr {[dict get $edges $clock] + ($early + $late) / 2.0}]
      if {$group_min($clock) eq "" || $arrival < $group_min($clock)} {
        set group_min($clock) $arrival
      }
      if {$group_max($clock) eq "" || $arrival > $group_max($clock)} {
        set group_max($clock) $arrival
      }
      set group_sum($clock) [expr {$group_sum($clock) + $arrival}]
      incr group_count($clock)
    }
    set worst_offset ""
    puts $clock_file ""
    foreach earlier [lrange $groups 0 end-1] later [lrange $groups 1 end] {
      if {$group_count($earlier) == 0 || $group_count($later) == 0} {
        error "no register on $earlier or $later"
      }
      set least [expr {$group_min($later) - $group_max($earlier)}]
      set most [expr {$group_max($later) - $group_min($earlier)}]
      set mean [expr {$group_sum($later) / $group_count($later) - $group_sum($earlier) / $group_count($earlier)}]
      set line "offset ${earlier}_${later}_ps mean [format_ps $mean], [format_ps $least] to [format_ps $most]"
      puts $clock_file $line
      note "offset_${earlier}_${later}_ps" "[format_ps $mean] ([format_ps $least] to [format_ps $most])"
      foreach value [list $least $most] {
        set error_ps [expr {abs($value - $shift_offset)}]
        if {$worst_offset eq "" || $error_ps > $worst_offset} {
          set worst_offset $error_ps
        }
      }
    }
    judge shift_offsets [expr {$worst_offset <= $shift_offset_tolerance}] \
      "largest departure from [format_ps $shift_offset] is [format_ps $worst_offset] ps against $shift_offset_tolerance"
  }
  close $clock_file

  # Message outputs
  # The message register's own latency sets its launch, and the SDC counts
  # the 640 ps outside from the registers' mean arrival.
  progress "timing the message outputs"
  set message_ports [get_ports {msg_valid msg_data*}]
  set mean_sum 0.0
  set mean_count 0
  dict for {pin_name record} $sinks {
    lassign $record clock early late macro
    if {$clock eq "clk" && !$macro} {
      set mean_sum [expr {$mean_sum + ($early + $late) / 2.0}]
      incr mean_count
    }
  }
  set file [open $out_dir/${name}_message.rpt w]
  foreach {check side} {setup max hold min} {
    set text [capture "" [list report_checks -path_delay $side -to $message_ports -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1]]
    puts $file $text
    if {![regexp -line {^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "no $check path to the message outputs"
    }
    set launch none
    regexp -line {^Startpoint: (\S+)} $text -> launch
    set launch_latency "n/a"
    if {[dict exists $sinks $launch/CLK]} {
      lassign [dict get $sinks $launch/CLK] clock early late
      set launch_latency [format_ps [expr {($early + $late) / 2.0}]]
    }
    note message_${check}_slack_ps [format_ps $slack]
    note message_${check}_launch "$launch, latency $launch_latency ps"
    judge message_$check [expr {$slack >= 0.0}] "slack [format_ps $slack] ps from $launch"
  }
  close $file
  note clk_mean_latency_ps [format_ps [expr {$mean_sum / max(1, $mean_count)}]]
} message]
if {$stopped} {
  judge run 0 $message
}
finish
