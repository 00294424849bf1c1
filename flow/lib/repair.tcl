# Timing repair on the built clock tree, shared by both levels

# The budgets in the constraints count from the registers' mean clock arrival once
# the tree is built, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
join_regions
detailed_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
if {[check_cells] > 0} {
  fail "placement not legal after repair"
}
