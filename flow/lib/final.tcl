# Final database and its views, shared by both levels

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set faults [check_cells]
incr faults [check_supplies]

# check_supplies passes cells whose supply pins are on no net at all
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "final: $floating supply pins on no net"
incr faults $floating
if {$faults > 0} {
  fail "$faults faults in the final database"
}

set final_dir [file join $build_dir final]
file mkdir $final_dir
write_db [stage_path $stage]
set stage_written 1
write_def [file join $final_dir final.def]
write_verilog [file join $final_dir final.v]
write_verilog -include_pwr_gnd [file join $final_dir final_pg.v]
write_sdc -no_timestamp [file join $final_dir final.sdc]

# Parasitics of each corner, and the timing of the final wires
source $flow_dir/lib/routing.tcl
define_process_corner -ext_model_index 0 X
annotate_corners $final_dir
report_checks -path_delay max -corner slow -format end -group_path_count 3
report_checks -path_delay min -corner fast -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns
