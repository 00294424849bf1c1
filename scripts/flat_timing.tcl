# Flat timing of bchd with the four engines as modules, one mode and one corner a session, run by sta

source [file join [file dirname [file normalize [info script]]] check_report.tcl]
set check_name flat_timing

# Runs a command and returns what it printed, which is echoed too
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "$command: $message"
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
}

proc counted {items what} {
  set text "[llength $items] $what"
  if {[llength $items] > 0} {
    append text ", first: [join [lrange $items 0 4] {; }]"
  }
  return $text
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {MODE CORNER PLATFORM_DIR ENGINE_NETLIST TOP_NETLIST SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL run: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set check_name "flat_timing $mode $corner"
set summary $::env(SUMMARY)
file mkdir [file dirname $summary]
set paths_report [file rootname $summary].paths.rpt
file delete $summary $paths_report
set parasitics [expr {![info exists ::env(NO_PARASITICS)] || $::env(NO_PARASITICS) ne "1"}]

# The kit has no SRAM view at -40 C, so the cells' fast corner takes the SRAMs' -55 C one
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    stop "unknown corner $corner"
  }
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
say "flat timing of bchd, mode $mode, corner $cell_corner"

# Libraries
set lib_dir [file join $::env(PLATFORM_DIR) lib]
set text [captured [list read_liberty [need_file $lib_dir/sg13g2_stdcell_$cell_corner.lib]]]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  append text [captured [list read_liberty [need_file $lib_dir/${macro}_$macro_corner.lib]]]
}
say "INFO liberty: [llength [warnings $text]] warnings from the cells and macros at $cell_corner"

# Netlists, the engine's first so that bchd_engine links as a module
set engine_netlist [need_file $::env(ENGINE_NETLIST)]
set top_netlist [need_file $::env(TOP_NETLIST)]
set text [captured [list read_verilog $engine_netlist]]
append text [captured [list read_verilog $top_netlist]]
append text [captured {link_design -no_black_boxes bchd}]
set faults [warnings $text]
result [expr {[llength $faults] == 0}] link "bchd from $top_netlist and $engine_netlist, [counted $faults warnings]"

set engines [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == bchd_engine" *] {get_full_name $cell}]]
set modules 1
foreach engine $engines {
  if {![get_property [get_cells $engine] is_hierarchical]} {
    set modules 0
  }
}
result [expr {$engines eq {u_engine0 u_engine1 u_engine2 u_engine3} && $modules}] engines \
  "[llength $engines] copies of bchd_engine ($engines), linked as modules: [expr {$modules ? "yes" : "no"}]"
if {$failures > 0} {
  finish
}

# Parasitics, the top's own and each engine copy's under its instance
if {$parasitics} {
  foreach name {TOP_SPEF ENGINE_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
  set top_spef [need_file $::env(TOP_SPEF)]
  set engine_spef [need_file $::env(ENGINE_SPEF)]
  set text [captured [list read_spef $top_spef]]
  foreach engine $engines {
    append text [captured [list read_spef -path $engine $engine_spef]]
  }
  set faults [warnings $text]
  result [expr {[llength $faults] == 0}] parasitics/read \
    "$top_spef, and $engine_spef under each engine, [counted $faults warnings]"

  # Drivers without parasitics fail unless their net has no load (unread SRAM outputs, unused inputs)
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "report_parasitic_annotation gave no count"
  }
  set loaded {}
  set unloaded 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s*$} $line -> name] || [string match Found* $line]} {
      continue
    }
    if {[get_pins -quiet $name] ne ""} {
      set nets [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set nets [get_nets -quiet $name]
    } else {
      lappend loaded $name
      continue
    }
    set loads 0
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] in {input bidirect}} {
          incr loads
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] in {output bidirect}} {
          incr loads
        }
      }
    }
    if {$loads > 0} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  result [expr {[llength $loaded] == 0 && $partial == 0}] parasitics/annotated \
    "$count drivers without parasitics, $unloaded of them with no load; $partial partially annotated; [counted $loaded {with loads}]"
} else {
  say "WARN parasitics: none read (NO_PARASITICS=1), wires are ideal, a development run only"
}

# Constraints of the mode, with the clock tree built, as after clock tree synthesis
set ::clock_tree_built 1
set sdc [need_file [file join $root constraints bchd $mode.sdc]]
set text [captured [list source $sdc]]
set faults [warnings $text]
result [expr {[llength $faults] == 0}] constraints "$sdc, [counted $faults warnings]"
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Slack and the worst paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup $hold $setup_tns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no timed path (worst slack $setup, $hold)"
  }
}
result [expr {$setup >= 0}] setup [format "worst slack %.3f ns, TNS %.3f ns" $setup $setup_tns]
result [expr {$hold >= 0}] hold [format "worst slack %.3f ns, TNS %.3f ns" $hold $hold_tns]

# scan_en around the capture edge, where it switches at the shift period
if {$mode eq "shift"} {
  if {![info exists ::test_ns] || ![string is double -strict $::test_ns]} {
    stop "the shift constraints set no test_ns"
  }
  set period [get_property [get_clocks clk] period]
  set scan_en [dict create]
  foreach {delay kind} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst eq {}} {
      stop "no $kind path from scan_en"
    }
    dict set scan_en $kind $worst
  }
  lassign [dict get $scan_en setup] setup_slack setup_end
  lassign [dict get $scan_en hold] hold_slack hold_end
  say [format "INFO scan_en: setup slack %.3f ns at %s, so the pin must settle %.3f ns before the capture edge" \
    $setup_slack $setup_end [expr {$period - $::test_ns - $setup_slack}]]
  say [format "INFO scan_en: hold slack %.3f ns at %s, with the pin changing at the clock edge" $hold_slack $hold_end]
}

sta::redirect_file_begin $paths_report
puts "Flat timing of bchd, mode $mode, corner $cell_corner"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3
report_clock_latency -digits 3
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
sta::redirect_file_end
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
say "INFO paths: the five worst of each group in full in $paths_report"

# Clock arrival at the registers of the top and of each engine copy, taken midway between the early and late
# arrival of each register as the constraints take the mean for the port budgets
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    set group top
    regexp {^(u_engine\d+)/} [get_full_name $pin] -> group
    dict lappend groups $group [list $early $late]
  }
  foreach group [lsort -dictionary [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    set earliest [tcl::mathfunc::min {*}[lmap pair $arrivals {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $arrivals {lindex $pair 1}]]
    set middles [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    dict set means $name $group $mean
    say [format "INFO clock %s at %s: %d registers, arrival min %.3f mean %.3f max %.3f ns, spread %.3f ns, early to late %.3f to %.3f ns" \
      $name $group [llength $arrivals] $low $mean $high [expr {$high - $low}] $earliest $latest]
  }
  if {[dict exists $means $name top]} {
    foreach group [lsort -dictionary [dict keys [dict get $means $name]]] {
      if {$group ne "top"} {
        say [format "INFO clock %s: mean at %s minus mean at the top %.3f ns" $name $group \
          [expr {[dict get $means $name $group] - [dict get $means $name top]}]]
      }
    }
  }
}
if {[dict exists $means clk top] && [dict exists $means axi_clk top]} {
  say [format "INFO clocks: mean of axi_clk minus mean of clk at the top's registers %.3f ns" \
    [expr {[dict get $means axi_clk top] - [dict get $means clk top]}]]
}

finish
