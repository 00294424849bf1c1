# bchd_engine ECO

set eco_timing_repair 1
set eco_hold_repair 1
set eco_hold_delays 0
set eco_hold_margin 0.1
set eco_hold_delay_cell sg13g2_dlygate4sd1_1
set eco_hold_delay_room 1.0

# Load misses
set eco_max_drive 8
set eco_load_buffer sg13g2_buf_4
set eco_load_buffer_room 0.5

# Routed nets longer than the resizer's default limit (about 1.4 mm) pass their slew
# and load limits from the extracted wires, and need no buffers
set eco_max_wire_length 10000

source $flow_dir/lib/eco.tcl
