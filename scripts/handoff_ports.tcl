# Port figures of the top

# Name the clock that a port's budget counts from in a mode. The register
# port and its reset run on rclk in func and on the core clock in the test
# modes.
proc port_budget_clock {port mode} {
  if {$mode eq "func" && ([string match reg_* $port] || $port eq "rrst_n")} {
    return rclk
  }
  return clk
}

# Find the clocks of a budget clock's family: the core clock stands for
# the shift group clocks that it makes
proc budget_family {clock} {
  if {$clock eq "clk"} {
    return [get_clocks -quiet {clk shift_g*}]
  }
  return [get_clocks $clock]
}

# Replace the budgets at every port by zero on its clock, without
# uncertainty, so that a figure holds the block's own delays and checks
proc zero_port_budgets {mode} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    unset_input_delay $port
    set_input_delay 0 -clock [get_clocks [port_budget_clock $name $mode]] $port
  }
  foreach port [all_outputs] {
    unset_output_delay $port
    set_output_delay 0 -clock [get_clocks [port_budget_clock [get_full_name $port] $mode]] $port
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
}

# Read the worst path of each path group in one report (one group for each
# shift group clock): launch and capture edge, arrival and required time.
# The summary below a path repeats both times, the arrival negated, so
# only the first of each counts. An empty list means no constrained path,
# and "exception" a path under a path delay.
proc group_paths {arguments} {
  with_output_to_variable text [list report_checks {*}$arguments -digits 2]
  if {[regexp -line {^\s*[-\d.]+\s+[-\d.]+\s+(max|min)_delay$} $text]} {
    return exception
  }
  set paths {}
  foreach report [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    set edges {}
    set arrival {}
    set required {}
    foreach line [split $report \n] {
      if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
        lappend edges $time
      } elseif {$arrival eq {} && [regexp {^\s*([-\d.]+)\s+data arrival time} $line -> time]} {
        set arrival $time
      } elseif {$required eq {} && [regexp {^\s*([-\d.]+)\s+data required time} $line -> time]} {
        set required $time
      }
    }
    if {$arrival eq {} || [llength $edges] < 2 || $required eq {}} {
      error "unreadable path in the report of [join $arguments]"
    }
    lappend paths [list [lindex $edges 0] [lindex $edges 1] $arrival $required]
  }
  return $paths
}

# Take the worst of one figure over a report's paths. The figure is an
# expression in launch, capture, arrival and required.
proc worst_figure {arguments pick expression} {
  set paths [group_paths $arguments]
  if {$paths eq "exception"} {
    return exception
  }
  if {[llength $paths] == 0} {
    return none
  }
  set values {}
  foreach path $paths {
    lassign $path launch capture arrival required
    lappend values [expr $expression]
  }
  return [format %.1f [tcl::mathfunc::$pick {*}$values]]
}

# Measure every signal port against its budget clock's family: at an input
# the setup and hold it needs around the clock edge at the clock pin, at an
# output the latest and earliest arrival after the launching edge. Each line
# reads "input PORT setup PS hold PS" or "output PORT max PS min PS", with
# "none" where no path is constrained and "exception" where a path delay
# replaces the check.
proc port_figures {mode} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set lines {}

  # Time the whole design before the first report from one port. That
  # report, started without arrivals, searched for hours in the 1 GHz
  # top's capture mode at FF, and took well under a second once every
  # arrival was known.
  sta::find_timing
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set family [budget_family [port_budget_clock $name $mode]]
    set setup [worst_figure [list -path_delay max -from $port -to $family] max \
      {($arrival - $launch) - ($required - $capture)}]
    set hold [worst_figure [list -path_delay min -from $port -to $family] max \
      {($required - $capture) - ($arrival - $launch)}]
    lappend lines "input $name setup $setup hold $hold"
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set family [budget_family [port_budget_clock $name $mode]]
    set late [worst_figure [list -path_delay max -from $family -to $port] max {$arrival - $launch}]
    set early [worst_figure [list -path_delay min -from $family -to $port] min {$arrival - $launch}]
    lappend lines "output $name max $late min $early"
  }
  return $lines
}
