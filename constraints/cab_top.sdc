# Top constraints

# Mode
# Sign-off names the mode (func, shift or capture) in SIGNOFF_MODE. The flow
# names none and gets func with test_mode and scan_en left free.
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
  error "cab_top.sdc: unknown mode $mode"
}

# Core period
# The 1 GHz grade names its period in CORE_PERIOD_PS, as the mode is named.
set core_period 1176
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}

# Core clock
# The pin carries the core clock, or the 500 MHz test clock in shift.
if {$mode eq "shift"} {
  set clk_period 2000
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# Shift group clocks
# Each group gate passes one test clock pulse in five, so group N runs at
# 10 ns and rises 2N ns after group 0, at edges 2N+1, 2N+2 and 2N+11 of clk.
if {$mode eq "shift"} {
  foreach group {0 1 2 3 4} {
    set first [expr {2 * $group + 1}]
    # Generated clock on the group gate's output, one pulse in five
    create_generated_clock -name shift_g$group -source [get_ports clk] -master_clock clk \
      -edges [list $first [expr {$first + 1}] [expr {$first + 10}]] \
      [get_pins u_clock_ctrl/u_group_gate$group/u_cell/GCLK]
  }
}

# Register port clock
# In capture and shift the register-port flops take group 0 through
# u_rclk_mux, so rclk exists only in func.
if {$mode eq "func"} {
  create_clock -name rclk -period 10000 [get_ports rclk]
}

# Register-port domain
# With test_mode held low u_rclk_mux passes only rclk, but its consensus
# term (clk0 & clk1) still shows the timer a path for the core clock. Stop
# the core clock at every register that rclk reaches.
if {$mode eq "func" && $mode_named} {
  set register_port_clock_pins [all_registers -clock [get_clocks rclk] -clock_pins]
  # Core clock stopped at the rclk registers, which the mux never gives it in func
  set_sense -type clock -stop_propagation -clocks [get_clocks clk] $register_port_clock_pins
}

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
# The flow leaves both pins free. Held, they tie every group gate's enable
# to 1, and the timer then passes no clock edge through those gates, which
# would leave every register behind them untimed.
if {$mode_named} {
  if {$mode eq "func"} {
    # Hold test logic off, which opens every group gate
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan enable low for functional data
    set_case_analysis 0 [get_ports scan_en]
  } elseif {$mode eq "capture"} {
    # Hold test mode, which puts the register port on group 0 through u_rclk_mux
    set_case_analysis 1 [get_ports test_mode]
    # Hold scan enable low, so the chains capture functional data
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # Hold test mode, which puts the register port on group 0 through u_rclk_mux
    set_case_analysis 1 [get_ports test_mode]
    # Hold scan enable high, so the group gates follow the ring counter
    set_case_analysis 1 [get_ports scan_en]
  }
  if {$mode ne "func"} {
    # Hold rclk low, as the tester does while the register port runs on group 0
    set_case_analysis 0 [get_ports rclk]
  }
} else {
  # Keep rclk and the core clock apart at the register-port flops. With
  # test_mode free in the flow both reach them through u_rclk_mux, although
  # only one can drive them. The bridge stays bounded by the core clock's
  # own paths at those flops.
  set_clock_groups -physically_exclusive -group [get_clocks rclk] -group [get_clocks clk]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# Order events from the adjacent gateway
set event_inputs [get_ports {evt_valid evt_data*}]
set_input_delay {*}$core_arrival -max 530 $event_inputs
set_input_delay {*}$core_arrival -min 0 $event_inputs
set_output_delay {*}$core_arrival -max 530 [get_ports evt_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports evt_ready]

# Price messages
set message_outputs [get_ports {msg_valid msg_data*}]
set_output_delay {*}$core_arrival -max 640 $message_outputs
set_output_delay {*}$core_arrival -min 0 $message_outputs
set_input_delay {*}$core_arrival -max 640 [get_ports msg_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports msg_ready]

# Tester budget
# The tester drives its pins on the core pin's clock, with 40% of its period
# outside. That is 470 ps at speed and 800 ps on the 2 ns test clock.
set test_budget [expr {round(0.4 * $clk_period)}]

# Register port
# In test modes the port runs on the core clock with the tester's budget.
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
if {$mode eq "func"} {
  set register_arrival [at_mean_arrival rclk]
  set register_budget 4000
} else {
  set register_arrival $core_arrival
  set register_budget $test_budget
}
set_input_delay {*}$register_arrival -max $register_budget $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max $register_budget $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# The flow has one constraint set for every mode, so it also times the
# register port at speed on the core clock, as capture and shift do
if {!$mode_named} {
  set_input_delay {*}$core_arrival -max $test_budget -add_delay $register_inputs
  set_input_delay {*}$core_arrival -min 0 -add_delay $register_inputs
  set_output_delay {*}$core_arrival -max $test_budget -add_delay $register_outputs
  set_output_delay {*}$core_arrival -min 0 -add_delay $register_outputs
}

# Test pins
set test_inputs [get_ports {test_mode scan_en scan_mask_en scan_in*}]
set test_outputs [get_ports {scan_out* scan_phase}]
set_input_delay {*}$core_arrival -max $test_budget $test_inputs
set_input_delay {*}$core_arrival -min 0 $test_inputs
set_output_delay {*}$core_arrival -max $test_budget $test_outputs
set_output_delay {*}$core_arrival -min 0 $test_outputs

# Scan outputs at speed
# The tester strobes scan_out only in shift. In func and capture the pins
# need only settle within the core cycle, with 100 ps kept for the pad.
if {$mode ne "shift"} {
  set_output_delay {*}$core_arrival -max 100 [get_ports scan_out*]
}

# Scan outputs from the register-port domain
# A chain that ends on an rclk flop reaches scan_out through its mask bit,
# which reset clears and only shift loads. In func that path carries no
# data, and the tester reads scan_out only in shift. A netlist before
# scan stitching has no such chain end, and a layout whose chains all end
# on core flops has none either.
set stitched [expr {[llength [get_pins -quiet -hierarchical */SI]] > 0}]
if {$mode eq "func" && $mode_named && $stitched} {
  set rclk_chain_ends [find_timing_paths -path_delay max -from [get_clocks rclk] -to [get_ports scan_out*]]
  if {[llength $rclk_chain_ends] > 0} {
    # No data crosses from rclk to scan_out in func
    set_false_path -from [get_clocks rclk] -to [get_ports scan_out*]
  }
}

# Scan enable in the flow
# The flow leaves scan_en free, so its paths to every scan mux would be timed
# as at-speed data. The test procedure changes scan_en only while clk is held
# low, and every sign-off mode holds it by case analysis, so the flow bounds
# those paths by one shift-group period instead.
if {!$mode_named} {
  # Scan enable settles within one group period while clk is stopped
  set_max_delay 10000 -from [get_ports scan_en]
  # Drop its hold check, since clk is stopped when it changes
  set_false_path -hold -from [get_ports scan_en]
}

# Test mode in the flow
# test_mode is static in every sign-off mode, which holds it by case
# analysis. The flow leaves it free, and its paths to the select of
# u_rclk_mux would be timed as a clock-gating check at speed. The tester
# sets it while clk is stopped, before any other test pin.
if {!$mode_named} {
  # Test mode settles within one group period while clk is stopped
  set_max_delay 10000 -from [get_ports test_mode]
  # Drop its hold check, since clk is stopped when it changes
  set_false_path -hold -from [get_ports test_mode]
}

# Mask load enable at speed
# The masks load only in shift. In func and capture the test procedure holds
# scan_mask_en low, so the masks hold their value.
if {$mode_named && $mode ne "shift"} {
  # Hold the mask load off outside shift
  set_case_analysis 0 [get_ports scan_mask_en]
} elseif {!$mode_named} {
  # Mask load enable changes only in shift, within one group period
  set_max_delay 10000 -from [get_ports scan_mask_en]
}

# Asynchronous resets
# Each reset pin reaches only the first stage of its two-flop synchronizer
# (u_reset_sync, u_rreset_sync), and the synchronizer voids its hold check.
# A zero delay against the synchronizer's clock gives the bound below its
# start, so that no endpoint is left without a launch.
set reset_inputs [get_ports {rst_n rrst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
if {$mode eq "func"} {
  set_input_delay -clock rclk 0 [get_ports rrst_n]
} else {
  set_input_delay -clock clk 0 [get_ports rrst_n]
}
# Bound each reset wire to one core period, so a release is seen within the cycles its stated length allows
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Drop the reset wires' hold check, which the synchronizer voids
set_false_path -hold -from $reset_inputs

# Register bridge
# The request level and its held fields cross from rclk to clk, and the
# acknowledge level and the held read data cross back. Each level enters a
# two-flop synchronizer. Each field is loaded with its level and read only
# behind the level's synchronized copy, at least two receiving clock edges
# after the level is first sampled. A bound of one core period on every
# bridge wire keeps the fields settled before they are read. In capture and
# shift both sides run on group 0, and the bridge is timed as usual.
if {$mode eq "func"} {
  set request_flops [get_cells {u_reg_port/req_level* u_reg_port/req_we* u_reg_port/req_addr* u_reg_port/req_wdata*}]
  set answer_flops [get_cells {u_reg_core/ack_level* u_reg_core/ack_rdata*}]
  # Bound the request crossing to one core period
  set_max_delay $core_period -ignore_clock_latency -from $request_flops -to [get_clocks clk]
  # Drop the request crossing's hold check, void across the synchronizer
  set_false_path -hold -from $request_flops -to [get_clocks clk]
  # Bound the answer crossing to one core period
  set_max_delay $core_period -ignore_clock_latency -from $answer_flops -to [get_clocks rclk]
  # Drop the answer crossing's hold check, void across the synchronizer
  set_false_path -hold -from $answer_flops -to [get_clocks rclk]
}

# Scan links across the register bridge
# The chains link rclk flops with core flops. scan_en is held low in func,
# so no scan input is selected and these links carry no data. They are
# bounded like the bridge wires. The flow stitches the chains after its
# first placement, so only sign-off sees them, and a netlist before
# stitching has no links to bound.
if {$mode eq "func" && $mode_named && $stitched} {
  set port_scan_inputs [get_pins -of_objects [all_registers -clock [get_clocks rclk]] -filter "name == SI"]
  set port_names {}
  foreach pin $port_scan_inputs {
    dict set port_names [get_full_name $pin] 1
  }
  # The core clock's register list also names the rclk registers behind the
  # clock mux, so those are taken out
  set core_scan_inputs {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "name == SI"] {
    if {![dict exists $port_names [get_full_name $pin]]} {
      lappend core_scan_inputs $pin
    }
  }
  # Bound the rclk to core scan links to one core period
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks rclk] -to $core_scan_inputs
  # Drop their hold check, since no scan input is selected in func
  set_false_path -hold -from [get_clocks rclk] -to $core_scan_inputs
  # Bound the core to rclk scan links to one core period
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $port_scan_inputs
  # Drop their hold check, since no scan input is selected in func
  set_false_path -hold -from [get_clocks clk] -to $port_scan_inputs
}
