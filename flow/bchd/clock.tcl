# bchd clock tree

# axi_clk is balanced to clk
set main_clock clk
set balanced_clocks {axi_clk}

# The kit's fanout limit of 8 binds the tree too. Leaves take six sinks, leaving room
# for a macro's two clock pins.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout_limit 8
set clock_cluster_size 6
set clock_buffer_distance 100

# Macros and engines, each on a buffer of its own. The engines' clock pins go on the
# tree earlier by their own registers' mean arrival, over a buffered trunk from the
# clock pin.
set macro_clock_latency [dict create bchd_engine [string trim [read_text $engine_views/bchd_engine_slow.latency]]]
set macro_buffer sg13g2_buf_8
set macro_buffer_delay 0.15
set macro_clock_reach 300.0
set trunk_buffer sg13g2_buf_16
set trunk_step 600.0
set pad_buffer sg13g2_buf_2
set pad_step 0.1

source $flow_dir/lib/clock.tcl
