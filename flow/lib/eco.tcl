# ECO on the routed database, shared by both levels: antenna repair, and timing repair
# from the extracted wires

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
source $flow_dir/lib/routing.tcl
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
define_process_corner -ext_model_index 0 X
if {![info exists eco_timing_repair]} {
  set eco_timing_repair 1
}

repair_routed_antennas eco

# Timing from the extracted wires. Placement estimates made these nets slower than
# they are routed, so hold repair before routing left misses, mainly at the SRAMs'
# inputs, whose hold time is 0.75 to 1.0 ns at the slow corner. A round repairs from
# the extracted wires and routes the block again. A second round stops with EST-0104
# (the timer's parasitics from the reroute clash with the new extraction), so there is
# one round of repair and the routed result is reported as it is.
# Extraction drops the router's patches (Min_Area fills) from the database in memory,
# so the database is written before every extraction, and the last one written is the
# stage's result.
for {set round 1} {$round <= 2} {incr round} {
  write_db [stage_path $stage]
  set stage_written 1
  annotate_corners [file join $build_dir eco_parasitics]
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d slew and load misses from the extracted wires" \
    $round $setup_slack $hold_slack $electrical]
  if {($setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0) || $round == 2 || !$eco_timing_repair} {
    break
  }

  # Repair on the routed database crashed in the router's pin access, through the
  # guides stored with it, which no longer covered moved pins. Every signal wire and
  # guide is taken up first; the timer keeps the extracted parasitics of the nets that
  # repair leaves alone.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  remove_fillers
  # Hold buffers at the SRAMs' inputs broke their transition limits (0.38 ns at the
  # fast corner), so the design rules are repaired after them
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
  }
  repair_electrical
  repair_timing -setup -setup_margin $setup_margin
  join_regions
  detailed_placement
  route_nets eco
  repair_routed_antennas eco
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
