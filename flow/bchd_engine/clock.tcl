# bchd_engine clock tree

set main_clock clk
set balanced_clocks {}

# The kit's fanout limit of 8 binds the tree too. Leaves take six sinks, leaving room
# for a macro's two clock pins.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout_limit 8
set clock_cluster_size 6
set clock_buffer_distance 100

# Macros, each on a buffer of its own hung on the tree
set macro_clock_latency {}
set macro_buffer sg13g2_buf_8
set macro_buffer_delay 0.15
set macro_clock_reach 300.0
set trunk_buffer sg13g2_buf_16
set trunk_step 600.0
set pad_buffer sg13g2_buf_2
set pad_step 0.1

source $flow_dir/lib/clock.tcl
