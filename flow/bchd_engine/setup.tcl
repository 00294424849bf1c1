# bchd_engine settings, by stage

set design bchd_engine
set netlist [env_or NETLIST build/bchd_engine/synth/synth.v]
set sdc [env_or SDC constraints/bchd_engine/flow.sdc]
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set abstracts {}

# Floorplan
set utilization 0.52
set core_margin {4.8 3.78}
set macro_halo 15.0
set band_height 90.0
set column_width 245.0
set south_min 200.0
set xor_units {u_syndrome* u_chien*}
set xor_density 0.5
set west_channel 30.0
set band_prefix u_buffer/
set band_density 0.6
set macro_regions {bank_ports}

# Pins, all on the south edge in the committed pin order, each row of groups spread
# between two fractions of the core width. The scan pins take the west end, nearest
# the top's scan pins on its west edge, and clk and rst_n sit in the middle, under the
# tree's root. The data pins lie under the column beside the banks, where the units
# that write and read the banks are kept.
set pin_order constraints/bchd_engine/pin_order.txt
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_rows {
  {0.03 0.08 {scan}}
  {0.48 0.50 {clock}}
  {0.73 0.84 {codeword}}
  {0.86 0.99 {status decoded}}
}

# Scan, two chains of their own
set scan_chains 2
set scan_chains_inside 0
set scan_chain_clocks {clk {0 1}}
set sync_first_stage {*/sync_stage\[0\]*}

# Routing
set signal_layers {Metal2 Metal5}
set supply_pin_layer TopMetal1
set route_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# Placement
set place_density 0.56
set timing_driven 1
set routability_driven 1

# Repair. The slew and load margins leave room for the extracted wires, which
# the placement and global-route estimates understate: a bank's data inputs ended
# 6% over their slew limit and a register's load 10% over its limit.
# A net longer than 700 um is buffered, since repair sizes from straight-line
# estimates that cross the banks and engines, while the routes go round them
# (the plan derives the length from the weakest driver's 300 fF limit).
set design_margins {-slew_margin 20 -cap_margin 20 -max_wire_length 700}
set held_inputs {test_mode}
set setup_margin 0.05
set hold_margin 0.05

# Views
set view_sdc constraints/bchd_engine/flow.sdc
