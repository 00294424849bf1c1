# bchd_engine clock tree

read_sdc $sdc
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by 8 at most
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
if {[check_cells] > 0} {
  fail "placement not legal after the clock tree"
}
