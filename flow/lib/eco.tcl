# ECO on the routed database, shared by both levels and run from each level's own ECO
# script: timing repair from the extracted wires, which routes again only the nets that
# repair changed, and antenna repair

# Trial overrides are applied again, since the level's ECO settings came after them
if {[info exists ::env(FLOW_OVERRIDES)]} {
  eval $::env(FLOW_OVERRIDES)
}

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

# A second round, in a session of its own, judges and repairs what the first round's
# routing changed. Extraction in the session that routed differs from a fresh read of
# the same database: in r09 it put an engine clock-gate enable at -0.146 ns, where a
# fresh session read +0.113 ns and sign-off +0.189 ns.
set round [env_or ECO_ROUND 1]
set retry_file [file join $build_dir eco.retry]
file delete $retry_file

proc report_extracted {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d slew and load misses from the extracted wires" \
    $label $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

# Drivers of nets that break a slew or load limit on the extracted wires get the
# strongest cell of their kind up to the ECO's drive limit, which keeps their own input
# load small.
# Repair judges a net that it changes by a straight-line estimate, which misses the
# detour round a macro, so it kept a buffer at bank 0's read address that drove 205 fF
# of routed wire (r09).
proc upsize_violating_drivers {} {
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  set driver_pins [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell_name [get_full_name [get_cells -of_objects $driver]]
      lappend drivers $cell_name
      dict lappend driver_pins $cell_name [get_full_name $driver]
    }
  }
  set resized 0
  foreach name [lsort -unique $drivers] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
      lappend ::unsized_drivers {*}[dict get $driver_pins $name]
      continue
    }
    set best $master
    foreach cell [lsort -unique [lmap lib_cell [get_lib_cells */${family}_*] {get_name $lib_cell}]] {
      if {[regexp "^${family}_(\[0-9\]+)\$" $cell -> size] && $size > $strength && $size <= $::eco_max_drive} {
        set best $cell
        set strength $size
      }
    }
    if {$best ne $master} {
      replace_cell $name $best
      puts "eco: $name from $master to $best"
      incr resized
    } else {
      puts "eco: $name is already the strongest $family"
      lappend ::unsized_drivers {*}[dict get $driver_pins $name]
    }
  }
  return $resized
}

# A driver that cannot be sized, such as a macro's output, gets a buffer at its pin when
# the path has the room (the ring's read data drove 66 fF against 64 fF at the top, r10)
proc buffer_unsized_drivers {cell setup_room} {
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name [lsort -unique $::unsized_drivers] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $setup_room} {
      puts "eco: $name drives too much, but its path has no room for a buffer"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name load_buffer -net_name load_buffer_net
    puts "eco: $name gets a $cell at its pin"
  }
}

# A delay cell in front of each endpoint whose hold slack is under the margin, where
# the endpoint's setup slack can take the cell's delay. Sign-off's extraction read hold
# 0.02 ns worse than the flow's at the top (r10), hence the margin. insert_buffer builds no tree from the stored global
# routes, which stopped hold repair on RSZ-0074 at the top (r09).
proc insert_hold_delays {cell margin setup_room} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  set inserted 0
  foreach name [lsort -unique $endpoints] {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $setup_room} {
      puts [format "eco: %s is short of hold, but its setup slack of %.3f ns leaves no room" $name $setup_slack]
      continue
    }
    insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name hold_delay -net_name hold_delay_net
    incr inserted
  }
  puts "eco: $inserted delay cells in front of endpoints short of hold"
  return $inserted
}

# Pins of every routed net, with the place and master of each cell
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set entries [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Timing from the extracted wires. Extraction reorders the wires in memory and drops
# the router's patches (Min_Area fills), so each wire is kept in its net's global-wire
# slot and put back afterwards. The detailed router would otherwise see every patch
# missing.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[set wire [$net getWire]] ne "NULL"} {
    [odb::dbWire_create $net 1] append $wire
  }
}
annotate_corners [file join $build_dir eco_parasitics]
foreach net [$block getNets] {
  if {[set kept [$net getGlobalWire]] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net 0] append $kept
  odb::dbWire_destroy $kept
}
set misses [report_extracted "before repair"]
set hold_slack [sta::worst_slack -min]

# Repair between the start and end of incremental global routing. Nets that repair
# leaves alone keep their extracted parasitics and their wires, and changed nets are
# estimated from placement, since their stored guides give the resizer incomplete trees
# (RSZ-0074). No detailed routing may run in this session before it: the router's pin
# access then keeps cells that repair removes, and crashes in genInstRowPattern once a
# neighbour in the row moves.
if {$misses && $eco_timing_repair} {
  remove_fillers
  set pins_before [net_pins]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  set ::unsized_drivers {}
  upsize_violating_drivers
  buffer_unsized_drivers $eco_load_buffer $eco_load_buffer_room
  est::set_parasitics_src placement

  # Hold buffers at the SRAMs' inputs broke their transition limits (0.38 ns at the
  # fast corner), so the design rules are repaired after them
  if {$hold_slack < 0 && $eco_hold_repair} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
  }
  if {$hold_slack < $eco_hold_margin && $eco_hold_delays} {
    insert_hold_delays $eco_hold_delay_cell $eco_hold_margin $eco_hold_delay_room
  }
  repair_electrical -max_wire_length $eco_max_wire_length
  repair_timing -setup -setup_margin $setup_margin

  # Only new and resized cells move
  join_regions
  set locked {}
  foreach {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  dict for {name entries} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "eco: $changed nets changed by repair are routed again"
  global_route -end_incremental

  filler_placement $fillers
  global_connect
  if {$changed > 0} {
    detailed_route -output_drc [file join $build_dir eco_drc.rpt] -droute_end_iter 64 -verbose 1
    if {$round < 2} {
      close [open $retry_file w]
    }
  }
}

repair_routed_antennas eco

# Extraction drops the router's patches from the database in memory, so the database
# is written before it
write_db [stage_path $stage]
set stage_written 1
annotate_corners [file join $build_dir eco_parasitics]
report_extracted "after round $round, in the session that routed"

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
