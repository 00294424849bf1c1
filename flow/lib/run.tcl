# Runs one stage of one level: LEVEL, STAGE and BUILD_DIR come from make

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/grid.tcl
source $flow_dir/lib/plan.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/spares.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set platform_dir [env_or PLATFORM_DIR build/platform/ihp-sg13g2]
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/spares.tcl

# Trial runs change settings here, never the committed flow
if {[info exists ::env(FLOW_OVERRIDES)]} {
  eval $::env(FLOW_OVERRIDES)
}
set_thread_count [env_or THREADS 4]

set stages {floorplan scan grid place clock repair route eco final}
set index [lsearch -exact $stages $stage]
if {$index < 0} {
  fail "unknown stage $stage"
}
if {$index == 0} {
  read_physical
} else {
  read_db [stage_path [lindex $stages [expr {$index - 1}]]]
}
read_libraries
if {$index > 0} {
  set_flow_dont_use
}

set script $flow_dir/$level/$stage.tcl
if {![file exists $script]} {
  set script $flow_dir/lib/$stage.tcl
}
source $script

# Spares stay whole and fixed from placement on
if {[lsearch -exact $stages $stage] >= [lsearch -exact $stages place] && [check_spares] > 0} {
  fail "spare cells changed in stage $stage"
}

# A stage that extracts parasitics writes its database before, since extraction drops
# the router's patches
if {![info exists stage_written]} {
  write_db [stage_path $stage]
}
