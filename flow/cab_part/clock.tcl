# Partition clock tree

# Keep the tree short, since the top's trunk needs most of the 600 ps of
# insertion: LVT buffers, the largest at the root
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# SRAM clocks hang this many levels above the registers' leaves
set macro_clock_levels_up 2
set macro_clock_buffer BUFx12f_ASAP7_75t_L

proc build_clock_tree {block} {
  global clock_buffers clock_root_buffer
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
}
