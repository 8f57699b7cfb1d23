# Partition settings

set design cab_part
set macro_masters {fakeram7_64x256 fakeram_256x128}
set block_lefs {}
set block_libs {}

# Outline
set utilization_target 0.53
set core_margin 1.08

# Allow for the growth from the scan netlist to the routed layout. Repair,
# the clock tree and hold buffers added 8 to 24% on this kit; 12% is the
# figure for a layout that meets timing.
set layout_growth 1.12

# Make the core 1.72 times as wide as it is tall. Two by two copies with
# the side columns (about 100 um together) and a spine of about 22 um then
# fill the top's 2:1 outline.
set core_aspect 1.72

# Macro keep-outs: wide at the pin edges for the M4 escapes, narrow above
# and below
set macro_halo_x 3.24
set macro_halo_y 1.08

# Narrowest datapath channel beside a bank's pin edge
set bank_gap_min 20.0

# Ports
set pin_layer_horizontal M4
set pin_layer_vertical M5
set port_edge bottom
set clock_port clk

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing and grid
set routing_layer_min M2
set routing_layer_max M6
set clock_layer_min M4
set grid_pin_layer M6

# Scan
set scan_enable_port scan_en
set scan_exempt_pattern {}

# Hold margin of the repairs
set hold_margin 5

# Placement
set place_density 0.60
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
