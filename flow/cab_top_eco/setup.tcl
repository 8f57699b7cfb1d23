# Top ECO settings

# The ECO works on the released top, so it keeps the top's own settings
source [file join [file dirname [info script]] .. cab_top setup.tcl]

# Released top, which the ECO reads and never writes
set release_dir [file normalize $::env(BUILD_DIR)/../cab_top]
if {[info exists ::env(RELEASE_DIR)]} {
  set release_dir [file normalize $::env(RELEASE_DIR)]
}

# Longest scan load that the test port allows, in shift cycles
set shift_limit 800

# New registers are placed beside the released registers that they work
# with: the request pulses by the enables in the register block, the new
# counter by the others, the republish flags by the egress flags that they
# travel with, and the pending requests and their ages by the read slot
# control of the egress. The first pattern that fits a register decides.
set eco_register_anchors {
  {u_regs/republish_request*} {u_regs/enable*}
  {u_regs/counter*} {u_regs/counter*}
  {u_egress/count_republish*} {u_egress/count_message*}
  {u_egress/output_republish*} {u_egress/output_message*}
  {u_egress/spare_republish*} {u_egress/spare*}
  {u_egress/read_republish*} {u_egress/read_valid*}
  {u_egress/compare_republish*} {u_egress/compare_valid*}
  {u_egress/*} {u_egress/slot* u_egress/read_valid* u_egress/compare_valid*}
}

# Nets with more pins than this (resets, scan enable) do not pull new
# gates towards their middle
set eco_pull_fanout_limit 24

# New flops may lengthen a scan load by this many cycles. The plain
# segments are all within two cycles of the longest, so any new flop
# lengthens some load; this bound lets the flops join the few segments that
# pass near them instead of every segment across the die.
set scan_growth_limit 12

# A new register hangs on a clock leaf with room within this reach, in
# microns, or on a copy of the nearest leaf's buffer beside it
set clock_leaf_reach 15

# New registers that one released clock leaf may take
set clock_leaf_new_max 16

# Setup slack that the repair on global routes aims for, in ps. The new
# counter's carry and the read choice ahead of dispatch ended 14 ps over
# zero when repaired to zero; this keeps them clear of what detailed
# routing adds and costs no more released cells.
set eco_setup_margin 30

# Scan flops that the repair may give a new register, which the released
# flow keeps out of every repair
set eco_register_masters {SDFHx*_ASAP7_75t_R SDFHx*_ASAP7_75t_L}
