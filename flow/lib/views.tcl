# Timing view of a routed level for one corner, written in a session of its own:
# with several corners loaded, the fast view took the slow clock-to-output and hid
# hold misses at the top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir [env_or PLATFORM_DIR build/platform/ihp-sg13g2]
set stage views
source $flow_dir/$level/setup.tcl
lappend needs_views views
set view_corner $::env(CORNER)
set corner_files [dict create $view_corner [dict get $view_corners $view_corner]]

# An early view, from a placed stage with estimated wires, lets the top start before
# the partition is routed; the views that the top signs off with come from final
set source_stage [env_or VIEW_STAGE final]
read_db [stage_path $source_stage]
read_libraries
if {$source_stage eq "final"} {
  read_spef [file join $build_dir final $view_corner.spef]
} else {
  source [platform_file "" setRC.tcl]
  estimate_parasitics -placement
}

# The views leave the clock port's driving cell out, since write_timing_model would
# count it into every arc
set ::clock_tree_built 1
set views_sdc 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Mean clock arrival at the registers, which the top's tree allows for
set arrivals {}
foreach cell [flops] {
  lappend arrivals [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
}
set latency [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "views: %s corner, registers' mean clock arrival %.3f ns" $view_corner $latency]

set views_dir [env_or VIEWS_DIR [file join $build_dir views]]
file mkdir $views_dir
write_timing_model -library_name ${design}_$view_corner [file join $views_dir ${design}_$view_corner.lib]
set handle [open [file join $views_dir ${design}_$view_corner.latency] w]
puts $handle [format "%.4f" $latency]
close $handle
