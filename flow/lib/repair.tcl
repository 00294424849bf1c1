# bchd_engine timing repair on the built clock tree

# The budgets in the constraints count from the registers' mean clock arrival once
# the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement

estimate_parasitics -placement
report_checks -path_delay max -format end
report_checks -path_delay min -format end
report_worst_slack -max
report_worst_slack -min
if {[check_cells] > 0} {
  fail "placement not legal after repair"
}
