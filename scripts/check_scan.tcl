# Scan chain check

set skip_liberty 1
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set layout_file $build_dir/$stage.def
if {[info exists ::env(LAYOUT_FILE)]} {
  set layout_file $::env(LAYOUT_FILE)
}
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_def $layout_file
}
puts "check_scan: $level from $layout_file"

# Apply a test case's edit, which the check's failure runs give
if {[info exists ::env(LAYOUT_EDIT)]} {
  puts "check_scan: edit the layout with $::env(LAYOUT_EDIT)"
  source $::env(LAYOUT_EDIT)
}

set block [ord::get_db_block]
set chain_count 16
set x_chains {13 14 15}
set shift_limit 800
set failures 0
set report_lines {}

# The ring counter, the compactor's masks and the read hold flags stay off
# the chains
set unchained_patterns [list {*u_clock_ctrl*ring*} {*u_scan_compactor*mask*} {*read_hold*}]

# Report one failure
proc fail {message} {
  global failures
  incr failures
  puts "check_scan: FAIL $message"
}

# Name sequential cells and blocks, where a cone stops
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Name buffers and inverters: one input, one output
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {![$master isBlock] && $inputs == 1 && $outputs == 1 && ![is_sequential $master]}]
}

# Follow a net through buffers and inverters to the scan inputs of chain
# flops, the output ports that it reaches uninverted and its other loads.
# Repair may put an inverter pair into a link, so each link must see an
# even count.
proc follow {net chained} {
  set scan_inputs {}
  set ports {}
  set loads {}
  set inverted {}
  set todo [list [list $net 0]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo end] net parity
    set todo [lreplace $todo end end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && !$parity} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $chained [$inst getName]]} {
        lappend scan_inputs $inst
        if {$parity} {
          lappend inverted [$inst getName]
        }
      } elseif {[is_repeater [$inst getMaster]]} {
        set next_parity [expr {$parity ^ [string match *INV* $master_name]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [list [$output getNet] $next_parity]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $scan_inputs $ports $loads $inverted]
}

# Trace one chain from a net until no chain flop follows
proc trace {net chained limit} {
  set flops {}
  while {1} {
    lassign [follow $net $chained] scan_inputs ports loads inverted
    if {[llength $inverted] > 0} {
      return [list $flops $ports $loads "reaches $inverted through an odd number of inverters"]
    }
    if {[llength $scan_inputs] > 1} {
      return [list $flops $ports $loads "forks into [llength $scan_inputs] scan inputs"]
    }
    if {[llength $scan_inputs] == 0} {
      return [list $flops $ports $loads {}]
    }
    set flop [lindex $scan_inputs 0]
    lappend flops $flop
    if {[llength $flops] > $limit} {
      return [list $flops $ports $loads "runs past $limit flops"]
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops {} {} "stops at [$flop getName], whose QN is open"]
    }
  }
}

# Find the output ports that a net reaches through logic alone
proc cone_ports {net} {
  set ports {}
  set visited [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [is_sequential [[$sink getInst] getMaster]]} {
        continue
      }
      foreach output [[$sink getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $ports]
}

# Walk a clock pin back through buffers and clock gates to a group gate,
# a clock multiplexer or an input port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {u_group_gate(\d+)} [$inst getName] -> group]} {
      return "group $group"
    }
    if {[string match *u_rclk_mux* [$inst getName]]} {
      return "multiplexer"
    }
    if {[is_repeater $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } elseif {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return "no source"
}

# Find the flops whose D input an SRAM output reaches through logic alone
proc sram_capture_flops {block macro_masters} {
  set captured [dict create]
  set visited [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[is_sequential [$inst getMaster]]} {
        if {[[$sink getMTerm] getName] eq "D"} {
          dict set captured [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $captured
}

# Collect the flops that must be on a chain
set chained [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_sequential $master] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set exempt 0
  foreach pattern $unchained_patterns {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {$exempt} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    fail "[$inst getName] is no scan flop"
    continue
  }
  dict set chained [$inst getName] $inst
}
set captures_sram [sram_capture_flops $block $macro_masters]
puts "check_scan: [dict size $chained] flops to find on chains, [dict size $captures_sram] capture SRAM data"

# Read the stitching's chain list
# The scan description is made from this list, so a layout from another
# placement run than the list shows up here as a different order.
set listed [dict create]
set list_file $build_dir/scan_chains.tsv
if {[file exists $list_file]} {
  set channel [open $list_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] in {chain segment}} {
      dict set listed [lindex $line 1] [dict get $line flops]
    }
  }
  close $channel
}
if {[dict size $listed] == 0} {
  fail "no chain list in $list_file"
}

# Hold each chain to its ends, length, class, the other chains and the list
set owner [dict create]
set lengths [dict create]
proc take_chain {name flops x_chain} {
  global owner captures_sram listed list_file

  # Compare with the stitching's list, flop by flop
  set traced [lmap flop $flops {string map {\\ {}} [$flop getName]}]
  if {![dict exists $listed $name]} {
    fail "chain $name is missing from $list_file"
  } elseif {$traced ne [dict get $listed $name]} {
    set expected [dict get $listed $name]
    set place 0
    while {[lindex $traced $place] eq [lindex $expected $place]} {
      incr place
    }
    fail "chain $name traces [llength $traced] flops and $list_file lists [llength $expected], first apart at place [expr {$place + 1}] ([lindex $traced $place] against [lindex $expected $place])"
  }

  # Hold each flop to one chain and its class
  foreach flop $flops {
    set flop_name [$flop getName]
    if {[dict exists $owner $flop_name]} {
      fail "$flop_name is on chain [dict get $owner $flop_name] and on chain $name"
    }
    dict set owner $flop_name $name
    if {[dict exists $captures_sram $flop_name] && !$x_chain} {
      fail "$flop_name captures SRAM data but is on chain $name, no X chain"
    }
    if {![dict exists $captures_sram $flop_name] && $x_chain} {
      fail "$flop_name captures no SRAM data but is on X chain $name"
    }
  }
  if {[llength $flops] > 0 && [string match *sync_first* [[lindex $flops end] getName]]} {
    fail "chain $name ends on synchronizer stage [[lindex $flops end] getName]"
  }
}

# Count the scan channels
foreach bus {scan_in scan_out} {
  set bits 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus_name] && $bus_name eq $bus} {
      incr bits
    }
  }
  if {$bits != $chain_count} {
    fail "$bits $bus ports, not $chain_count"
  }
}

# Partition: scan_in[c] to scan_out[c]
if {$design eq "cab_part"} {
  for {set c 0} {$c < $chain_count} {incr c} {
    set name $c
    set start [$block findBTerm "scan_in\[$c\]"]
    if {$start eq "NULL" || [$block findBTerm "scan_out\[$c\]"] eq "NULL"} {
      fail "chain $c has no scan_in or scan_out port"
      continue
    }
    lassign [trace [$start getNet] $chained $shift_limit] flops ports loads problem
    if {$problem ne {}} {
      fail "chain $c $problem"
    }
    if {"scan_out\[$c\]" ni $ports} {
      fail "chain $c does not reach scan_out\[$c\] (ends at [llength $flops] flops on ports {$ports})"
    }
    if {[llength $flops] > $shift_limit} {
      fail "chain $c has [llength $flops] flops, above $shift_limit"
    }
    take_chain $name $flops [expr {$c in $x_chains}]
    dict set lengths $name [llength $flops]
    lappend report_lines "chain $c length [llength $flops]"
    puts "check_scan: chain $c, [llength $flops] flops"
  }
}

# Top: u_part<p>/scan_out[c] to the compactor input masked by mask[p][c]
if {$design eq "cab_top"} {

  # Partition chain lengths from the partition's own check
  set part_report $block_build_dir/reports/check_scan.rpt
  set part_length [dict create]
  if {[file exists $part_report]} {
    set channel [open $part_report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^chain (\d+) length (\d+)$} $line -> c length]} {
        dict set part_length $c $length
      }
    }
    close $channel
  }
  if {[dict size $part_length] != $chain_count} {
    fail "no partition chain lengths in $part_report"
  }

  # Mask flops by bit, mask[p][c] being bit 16p+c
  set mask_flops [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {u_scan_compactor.*mask\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      dict set mask_flops $bit $inst
    }
  }

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_part(\d+)$} [$inst getName] -> p]} {
      lappend partitions $p
    }
  }
  foreach p [lsort -integer $partitions] {
    set part [$block findInst u_part$p]
    for {set c 0} {$c < $chain_count} {incr c} {
      set name "$p,$c"

      # Broadcast: scan_in[c] reaches the pin with no flop in the way
      set in_net [[$part findITerm "scan_in\[$c\]"] getNet]
      set port [$block findBTerm "scan_in\[$c\]"]
      lassign [follow [$port getNet] $chained] scan_inputs ports loads inverted
      set reached 0
      foreach load $loads {
        if {[$load getInst] eq $part && [[$load getMTerm] getName] eq "scan_in\[$c\]"} {
          set reached 1
        }
      }
      if {!$reached || [llength $scan_inputs] > 0 || [llength $inverted] > 0} {
        fail "scan_in\[$c\] does not reach u_part$p/scan_in\[$c\] alone through buffers"
      }

      # Segment
      set pin_net [[$part findITerm "scan_out\[$c\]"] getNet]
      if {$pin_net eq "NULL"} {
        fail "u_part$p/scan_out\[$c\] is open"
        continue
      }
      lassign [trace $pin_net $chained $shift_limit] flops ports loads problem
      if {$problem ne {}} {
        fail "segment $name $problem"
      }

      # The end must meet the mask bit's own gate
      set mask [dict create]
      if {[dict exists $mask_flops [expr {16 * $p + $c}]]} {
        set mask_flop [dict get $mask_flops [expr {16 * $p + $c}]]
        lassign [follow [[$mask_flop findITerm QN] getNet] {}] - - mask_loads
        foreach load $mask_loads {
          dict set mask [[$load getInst] getName] 1
        }
      }
      set gate {}
      foreach load $loads {
        if {[dict exists $mask [[$load getInst] getName]]} {
          set gate [$load getInst]
        }
      }
      if {$gate eq {}} {
        fail "segment $name does not end at the compactor gate of mask\[$p\]\[$c\]"
      }

      # Hold the gate to the one channel that the rotation gives, c - p
      if {$gate ne {}} {
        set expected_port "scan_out\[[expr {($c - $p) % $chain_count}]\]"
        set reached {}
        foreach output [$gate getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend reached {*}[cone_ports [$output getNet]]
          }
        }
        if {$reached ne [list $expected_port]} {
          set reached_ports [expr {[llength $reached] > 0 ? [join $reached " and "] : "no port"}]
          fail "segment $name reaches $reached_ports through the compactor, not $expected_port alone"
        }
      }
      set total [expr {[llength $flops] + [dict get $part_length $c]}]
      if {$total > $shift_limit} {
        fail "chain $name with its segment has $total flops, above $shift_limit"
      }
      take_chain $name $flops [expr {$c in $x_chains}]
      dict set lengths $name $total
      lappend report_lines "segment $name length [llength $flops] total $total"
      puts "check_scan: segment $name, [llength $flops] flops, $total with the partition chain"
    }
  }
}

# Clock each chain flop from its group: the partition's clk port, the
# top's group 0 directly or through the register port's multiplexer, whose
# test input must be group 0 as well
set allowed [expr {$design eq "cab_part" ? [list "port clk"] : [list "group 0" multiplexer]}]
if {$design eq "cab_top"} {
  foreach inst [$block getInsts] {
    if {[string match *u_rclk_mux* [$inst getName]] && [llength [$inst getITerms]] > 4} {
      set sources {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend sources [clock_source $input]
        }
      }
      puts "check_scan: register port clock multiplexer [$inst getName] takes {$sources}"
      if {"group 0" ni $sources} {
        fail "the register port's clock multiplexer [$inst getName] takes no group 0 clock"
      }
    }
  }
  foreach p [lsort -integer $partitions] {
    set source [clock_source [[$block findInst u_part$p] findITerm clk]]
    if {$source ne "group [expr {$p + 1}]"} {
      fail "u_part$p is clocked from $source, not group [expr {$p + 1}]"
    }
  }
}
set clock_count [dict create]
dict for {name inst} $chained {
  set source [clock_source [$inst findITerm CLK]]
  dict incr clock_count $source
  if {$source ni $allowed} {
    fail "$name is clocked from $source"
  }
}
dict for {source count} $clock_count {
  puts "check_scan: $count chain flops clocked from $source"
}

# Every chain flop on one chain
dict for {name inst} $chained {
  if {![dict exists $owner $name]} {
    fail "$name is on no chain"
  }
}

# Report
set shift_cycles [tcl::mathfunc::max 0 {*}[dict values $lengths]]
set report_file $report_dir/check_scan.rpt
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
}
set channel [open $report_file w]
foreach line $report_lines {
  puts $channel $line
}
puts $channel "chains [dict size $lengths]"
puts $channel "shift_cycles $shift_cycles"
puts $channel "flops_chained [dict size $owner]"
puts $channel "failures $failures"
close $channel
if {$failures > 0} {
  puts "check_scan: $level FAILED with $failures faults"
  exit 1
}
puts "check_scan: $level passed, [dict size $lengths] chains, [dict size $owner] flops, $shift_cycles shift cycles a load"
