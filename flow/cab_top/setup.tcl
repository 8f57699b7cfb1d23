# Top settings

set design cab_top
set macro_masters {fakeram7_2048x39 fakeram_32x46}

# Partition level whose views the top places
if {![info exists partition_level]} {
  set partition_level cab_part
}
set block_build_dir [file normalize $::env(BUILD_DIR)/../$partition_level]
set block_views $block_build_dir/views
set block_lefs [list $block_views/cab_part.lef]
set block_libs [list $block_views/cab_part_%s.lib]

# Outline: a 2:1 rectangle whose spine height follows from the columns
set outline_aspect 2.0
set core_margin 1.08
set spine_height_min 21.6

# West column: the two order-table macros face each other across the
# ingress logic, with a strip for the port escapes at the die edge
set west_strip 4.32
set ingress_gap 21.6
set west_column_gap 4.32

# East column: publish macros beside the egress logic and message ports
set east_column_width 28.08

# Plain channel between the western and eastern partition pairs
set partition_channel 5.4

# Keep-outs around blocks and macros
set macro_halo_x 2.7
set macro_halo_y 1.08
set row_min_width 14.0

# Ports
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_ports {clk rclk}

# Keep the released pins, so that a new layout of the top and the 1 GHz
# grade drop into the same slot. The table is written by
# scripts/pin_table.py from the routed release 1.1 top, which keeps
# release 1.0's pins.
set kept_pins_file [file join $flow_dir cab_top pins.tsv]

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing and grid
set routing_layer_min M2
set routing_layer_max M7
set clock_layer_min M4
set grid_pin_layer M9

# Scan: the ring counter makes the shift clocks, so it stays off the chains
set scan_enable_port scan_en
set scan_exempt_pattern {*u_clock_ctrl*ring*}

# Placement
set place_density 0.60

# Hold margin of the repairs. The flow times one constraint set for all
# modes, and sign-off read the shift and capture clocks up to 10 ps worse.
set hold_margin 15
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
