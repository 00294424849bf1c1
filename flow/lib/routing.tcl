# Routing of every signal net, shared by the route and ECO stages

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Global routing, antenna diodes, fill without decap, then detailed routing
proc route_nets {name} {
  # The router writes its congestion report only when overflow is left
  set report [file join $::build_dir ${name}_congestion.rpt]
  file delete $report
  global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $report
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    set overflow [regexp -all {violation type} [read $handle]]
    close $handle
  }
  puts "$name: $overflow global routing cells with overflow"

  # Repair on the global routes, which see the detours around the banks that placement
  # estimates miss: a bank's read data ran 1 mm from a weak gate with a 2.9 ns slew.
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $::setup_margin
  repair_timing -hold -hold_margin $::hold_margin -setup_margin 0.0
  join_regions
  detailed_placement
  global_route -end_incremental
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

  filler_placement $::fillers
  global_connect
  detailed_route -output_drc [file join $::build_dir ${name}_drc.rpt] -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file [file join $::build_dir ${name}_antenna.rpt]]
  puts "$name: $violations antenna violations after detailed routing"
  return $violations
}

# Antennas that detailed routing left: diodes, then the router again on what changed.
# The fillers make way for the diodes and come back before routing. No other cell may
# move here, since the router then finds pins outside their nets' guides (DRT-0206).
proc repair_routed_antennas {name} {
  set round 0
  while {[set violations [check_antennas]] > 0 && $round < 3} {
    puts "$name: $violations antenna violations, round [incr round]"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    filler_placement $::fillers
    global_connect
    detailed_route -output_drc [file join $::build_dir ${name}_drc.rpt] -droute_end_iter 64 -verbose 1
  }
  puts "$name: $violations antenna violations after $round rounds"
  return $violations
}

# Extracted parasitics of each corner, the slow one with maximum RC and the fast with
# minimum, written as SPEF and read back for its own corner. Extraction alone left the
# slow corner without wire parasitics, whose setup then read 2 ns too good.
proc annotate_corners {folder} {
  file mkdir $folder
  foreach {corner factor} {slow 1.11 typ 1.0 fast 0.89} {
    extract_parasitics -ext_model_file [platform_file "" rcx_patterns.rules]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef [file join $folder $corner.spef]
  }
  foreach corner [dict keys $::corner_files] {
    read_spef -corner $corner [file join $folder $corner.spef]
  }
}
