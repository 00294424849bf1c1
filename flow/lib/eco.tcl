# ECO on the routed database, shared by both levels: antenna repair, and timing repair
# from the extracted wires, with only the changed nets routed again

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
define_process_corner -ext_model_index 0 X

proc reroute {} {
  filler_placement $::fillers
  global_connect
  detailed_route -output_drc [file join $::build_dir eco_drc.rpt] -droute_end_iter 64 -verbose 1
}

# Antennas that detailed routing left: diodes, then the router again on what changed.
# The fillers make way for the diodes and come back before routing.
proc repair_routed_antennas {} {
  set round 0
  while {[set violations [check_antennas]] > 0 && $round < 3} {
    puts "eco: $violations antenna violations, round [incr round]"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    join_regions
    detailed_placement
    reroute
  }
  puts "eco: $violations antenna violations after $round rounds"
}

repair_routed_antennas

# Timing from the extracted wires. Placement estimates made these nets slower than
# they are routed, so hold repair before routing left misses, mainly at the SRAMs'
# inputs, whose hold time is 0.75 to 1.0 ns at the slow corner.
extract_parasitics -ext_model_file [platform_file "" rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0.0
  }
  join_regions
  detailed_placement

  # Wires of every net that touches a new or moved cell are taken up
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  reroute
  repair_routed_antennas
}

write_db [stage_path $stage]
set stage_written 1

extract_parasitics -ext_model_file [platform_file "" rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
