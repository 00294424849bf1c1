# Release 1.3 of the top, a metal-only ECO of release 1.2's routed database: an
# uncorrectable sector no longer raises refresh. Only spare cells that release 1.2
# already holds are wired, and no cell is added, removed, moved or resized.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/lib/spare_eco.tcl

set level bchd
set stage eco1
set build_dir $::env(BUILD_DIR)
set start_dir [env_or START_DIR build/bchd/final]
set platform_dir [env_or PLATFORM_DIR build/platform/ihp-sg13g2]
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/spares.tcl
lappend needs_views $stage
set_thread_count [env_or THREADS 4]

set final_dir [file join $build_dir final]
file mkdir $final_dir
set report_file [file join $build_dir eco1_report.txt]
set report [open $report_file w]
set step_start [clock milliseconds]

proc step_done {label} {
  set now [clock milliseconds]
  set line [format "time: %-44s %8.1f s" $label [expr {($now - $::step_start) / 1000.0}]]
  puts $line
  puts $::report $line
  set ::step_start $now
}

proc note {line} {
  puts "eco: $line"
  puts $::report $line
}

# Release 1.2's routed top with its sign-off parasitics
read_db [file join $start_dir final.odb]
read_libraries
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner [dict keys $corner_files] {
  read_spef -corner $corner [file join $start_dir $corner.spef]
}
set base_before [base_layer_state]
step_done "reading the database and parasitics"

# The change. The refresh flag write_data[17] and the uncorrectable bit write_data[16]
# are written in the same cycle, so the D pin of [16] carries the record's uncorrectable
# bit. The new flag is the old one cleared by that bit: a mux whose A1 keeps its tie.
# Synthesis names the two flops after the ring's outputs event_refresh and
# event_uncorrectable.
set flag_register [find_register {u_ring.write_data[17] u_ring.event_refresh}]
set uncorrectable_register [find_register {u_ring.write_data[16] u_ring.event_uncorrectable}]
set flag_pin [$flag_register findITerm D]
set flag_net [$flag_pin getNet]
set uncorrectable_net [[$uncorrectable_register findITerm D] getNet]
note "refresh flag register [plain_name [$flag_register getName]], D on [plain_name [$flag_net getName]]"
note "uncorrectable register [plain_name [$uncorrectable_register getName]], D on [plain_name [$uncorrectable_net getName]]"
set flag_endpoint [sta_pin $flag_pin]

# The changed path's timing goes to a file of its own, since report_checks writes past
# with_output_to_variable
set paths_file [file join $build_dir eco1_paths.txt]
file delete $paths_file
proc report_changed_path {label} {
  foreach {corner delay} {slow max fast min} {
    set handle [open $::paths_file a]
    puts $handle "$label, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]:"
    close $handle
    report_checks -to $::flag_endpoint -path_delay $delay -corner $corner -format full -fields {cap slew} \
      -digits 3 >> $::paths_file
  }
  set line [format "%s: worst setup %.3f ns, worst hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
  note $line
}
report_changed_path "before"
step_done "timing before"

lassign [nearest_free_spare sg13g2_mux2_1 [pin_point $flag_pin] {}] mux mux_distance
note [format "spare %s (%s) at %.1f um from the flag register's D" [$mux getName] [[$mux getMaster] getName] $mux_distance]

# Routing set-up as in the flow's route and ECO stages
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
source $flow_dir/lib/routing.tcl
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set tree_nets [hold_tree_nets]
note "[expr {[llength $tree_nets] / 2}] clock-tree nets keep their wires and rules"

global_route -start_incremental
connect_spare_input $mux A0 $flag_net
connect_spare_input $mux S $uncorrectable_net
set refresh_net [drive_from_spare $flag_pin $mux X eco1_refresh_flag]
foreach net $eco_touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
step_done "edits and incremental global route"

detailed_route -output_drc [file join $build_dir eco1_drc.rpt] -droute_end_iter 64 -verbose 1
step_done "detailed route"

release_tree_nets $tree_nets
restore_flags
set antennas [check_antennas -report_file [file join $build_dir eco1_antenna.rpt]]
note "$antennas antenna violations"
if {$antennas > 0} {
  fail "eco: $antennas antenna violations after routing"
}

foreach tie $eco_cut_ties {
  note "cut tie: [lindex $tie 0] from [lindex $tie 1] ([lindex $tie 2])"
}
foreach net $eco_touched_nets {
  note "touched net: [plain_name [$net getName]]"
}
check_spares_after_eco
if {[base_layer_state] ne $base_before} {
  fail "eco: an instance changed master, place, orientation or status"
}
set faults [check_cells]
incr faults [check_supplies]
if {$faults > 0} {
  fail "eco: $faults faults in the database"
}
note "cells: [llength [[ord::get_db_block] getInsts]] instances, unchanged in master, place, orientation and status"

# Database and views, written before extraction, which drops the router's patches
write_db [file join $final_dir final.odb]
write_def [file join $final_dir final.def]
write_verilog [file join $final_dir final.v]
write_verilog -include_pwr_gnd [file join $final_dir final_pg.v]
write_sdc -no_timestamp [file join $final_dir final.sdc]
set used [open [file join $final_dir used_spares.txt] w]
puts $used [$mux getName]
close $used
set touched [open [file join $final_dir touched_nets.txt] w]
foreach net $eco_touched_nets {
  puts $touched [$net getName]
}
close $touched
step_done "writing the database, DEF and netlists"

define_process_corner -ext_model_index 0 X
annotate_corners $final_dir
step_done "extraction"
report_changed_path "after"
puts [read_text $paths_file]
report_worst_slack -max
report_worst_slack -min
report_tns
close $report
