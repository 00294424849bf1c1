# Global placement, shared by both levels

set faults [read_sdc_checked $sdc]
incr faults [check_constrained]
incr faults [check_macros]
if {$faults > 0} {
  fail "$faults faults ahead of placement"
}

source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -]
if {$timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}
estimate_parasitics -placement
repair_design
detailed_placement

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
