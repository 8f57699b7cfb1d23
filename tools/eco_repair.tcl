# Timing repair of the top ECO

# Change only what the edit needs: setup repair sizes cells on failing paths
# alone and moves, removes and rebuilds no released cell, and hold repair
# pads only the ends that miss the margin. Without the last option, one end
# 0.4 ps under the margin on extracted wires brought 630 hold buffers.
# New registers may be sized (flow/cab_top_eco/changes.tcl)
set locked_registers [lock_released_registers $block $released_cells]
repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_cell_moves -skip_buffer_removal -skip_remap -skip_last_gasp
unlock_released_registers $locked_registers
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -hold_missed_only
