# Global and detailed routing, antenna repair and fill, shared by both levels

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
source $flow_dir/lib/routing.tcl

# Metal2 carries the cells' pin access, so the global router leaves most of it to the
# detailed router. The upper layers need little reserve on the cell grid's tracks.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists partition]} {
  source $flow_dir/lib/partition_antennas.tcl
}

route_nets route
