# Global and detailed routing, antenna repair and fill, shared by both levels

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Metal2 carries the cells' pin access, so the global router leaves most of it to the
# detailed router. The upper layers need little reserve on the cell grid's tracks.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists partition]} {
  source $flow_dir/lib/partition_antennas.tcl
}

global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file [file join $build_dir congestion.rpt]
set handle [open [file join $build_dir congestion.rpt]]
set overflow [regexp -all {violation type} [read $handle]]
close $handle
puts "route: $overflow global routing cells with overflow"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
join_regions
detailed_placement
global_connect
check_placement
global_route -start_incremental
global_route -end_incremental

# Fill without decap, ahead of detailed routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc [file join $build_dir route_drc.rpt] -droute_end_iter 64 -verbose 1

set violations [check_antennas -report_file [file join $build_dir antenna.rpt]]
puts "route: $violations antenna violations after detailed routing"
