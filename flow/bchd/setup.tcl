# bchd settings, by stage

set design bchd
set netlist [env_or NETLIST build/bchd/synth/synth.v]
set sdc [env_or SDC constraints/bchd/flow.sdc]
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set partition bchd_engine
set engine_views [env_or ENGINE_VIEWS build/bchd_engine/views]
set abstracts [list [env_or ENGINE_LEF $engine_views/bchd_engine.lef]]

# The engine is timed by its own views from the clock tree on
set partition_views [list $engine_views/bchd_engine_CORNER.lib]
set needs_views {clock repair route eco final}

# Floorplan
set core_margin {4.8 3.78}
set macro_halo 15.0
set ingress_gap 120.0
set macro_spacing 30.0
set egress_gap_min 150.0
set logic_channel_min 100.0
set reset_unit {u_reset/*}
set reset_fence_width 40.0
set macro_regions {}

# Pins in the committed pin order. Ingress sits west of the ring, clk, rst_n and egress
# in the gap between reorder banks 1 and 2, the rest on the west edge beside the logic
# channel.
set pin_order constraints/bchd/pin_order.txt
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# Scan, ten chains at the pins, eight of them through the engines
set scan_chains 10
set scan_chains_inside 8
set scan_chain_clocks {clk {8} axi_clk {9}}
set sync_first_stage {*/sync_stage\[0\]*}

# Routing. The band under the engines carries the engines' buses east and west on
# Metal3 and Metal5, which overflowed at the engine's reserves and routed with these.
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1
set route_adjustments {Metal2 0.3 Metal3 0.1 Metal4 0.1 Metal5 0.05}

# Placement
set place_density 0.6
set timing_driven 1
set routability_driven 0

# Repair. The slew and load margins leave room for the extracted wires, which
# the placement and global-route estimates understate: the engines' data inputs
# were driven with loads up to 361 fF against 300 fF.
# A net longer than 700 um is buffered, since repair sizes from straight-line
# estimates that cross the banks and engines, while the routes go round them
# (the plan derives the length from the weakest driver's 300 fF limit).
set design_margins {-slew_margin 20 -cap_margin 20 -max_wire_length 700}
set held_inputs {test_mode}

# Timing is met before detailed routing, with margins taken from the difference between
# the global-route estimate and the extracted wires (derived in the plan)
set setup_margin 0.15
set hold_margin 0.1

# Views
set view_sdc constraints/bchd/flow.sdc
