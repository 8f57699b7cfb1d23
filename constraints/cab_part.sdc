# Partition constraints

# Mode
# Sign-off names the mode (func, shift or capture) in SIGNOFF_MODE. The flow
# names none and gets func with scan_en left free.
set mode func
set mode_named 0
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set mode_named 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set mode_named 1
}
if {$mode ni {func shift capture}} {
  error "cab_part.sdc: unknown mode $mode"
}

# Core period
# The 1 GHz grade names its period in CORE_PERIOD_PS, as the mode is named.
set core_period 1176
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}

# Clock at the pin
# In shift the pin carries the partition's own shift group clock, which
# pulses once in five 2 ns test clock cycles.
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because the kit gives them a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Case analysis
# The flow leaves scan_en free. Held at 1 it ties the clock gates' test
# enable, and the timer then passes no clock edge through them.
if {$mode_named} {
  if {$mode eq "shift"} {
    # Hold scan enable high, so the chains shift
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Hold scan enable low, so the chains take functional data
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads
# Timing views are written without a driver on the clock pin, because it
# would be counted into every arc of the view.
if {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS)} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 6 [all_outputs]

# Port budgets
# Every port meets a spine register of the top one stage away, which
# the top places beside this partition's port edge at each of the four
# placements, so one budget serves all four. At speed 40% of the period
# (470 ps at 850 MHz, 400 ps at 1 GHz) stays outside for that register's
# clock-to-output, up to 80 um of buffered wire to the farthest pin on the
# edge and the skew between the two levels. The partition keeps the other
# 60%, less uncertainty, inside. That covers a data port's own register at
# the pin, and the synchronous rst's fan-out to every register that it
# clears.
#
# In shift the partition's edge lies 2 ns after the top's group 0 edge at
# u_part0 and 2 ns before the next one at u_part3, which are the tightest
# placements for inputs and outputs. Keeping 40% of those 2 ns outside
# gives 10000 - 2000 + 800 = 8800 ps.
if {$mode eq "shift"} {
  set port_budget 8800
} else {
  set port_budget [expr {round(0.4 * $clk_period)}]
}
source /opt/signoff/sdc.tcl
set partition_arrival [at_mean_arrival clk]
set port_inputs [all_inputs -no_clocks]
set port_outputs [all_outputs]
set_input_delay {*}$partition_arrival -max $port_budget $port_inputs
set_input_delay {*}$partition_arrival -min 0 $port_inputs
set_output_delay {*}$partition_arrival -max $port_budget $port_outputs
set_output_delay {*}$partition_arrival -min 0 $port_outputs
