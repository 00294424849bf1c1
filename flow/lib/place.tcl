# Global placement and scan stitching, shared by both levels

set faults [read_sdc_checked $sdc]
incr faults [check_constrained]
incr faults [check_macros]
if {$faults > 0} {
  fail "$faults faults ahead of placement"
}

source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -]
set placement_options {}
if {$timing_driven} {
  lappend placement_options -timing_driven
}
if {$routability_driven} {
  lappend placement_options -routability_driven
}
global_placement -density $place_density {*}$placement_options

# Cells of the exclusive regions can end the global placement over a macro, so they
# are legalized before repair puts buffers between them. Timing-driven placement has
# already added some.
join_regions
detailed_placement

# Spares go in ahead of the chains, so that their flops are stitched too
insert_spares

source $flow_dir/lib/stitch.tcl
if {[check_constrained] > 0} {
  fail "unconstrained endpoints after scan stitching"
}

# A buffer at every port. buffer_ports skips inputs under case analysis, such as
# test_mode, so those get one here.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
buffer_held_inputs
estimate_parasitics -placement
repair_electrical
join_regions
detailed_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_tns

set faults [check_cells]
incr faults [check_supplies]
if {$faults > 0} {
  fail "$faults faults at placement"
}
write_def [file join $build_dir place.def]
