# Static IR drop of one level fed where the chip's TopMetal2 straps cross our TopMetal1 straps, run by openroad

source [file join [file dirname [file normalize [info script]]] check_report.tcl]
set check_name check_ir

proc read_text {path} {
  set handle [open [need_file $path]]
  set text [read $handle]
  close $handle
  return $text
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {LEVEL ODB PLATFORM_DIR} {
  if {[setting $name ""] eq ""} {
    puts "FAIL run: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set check_name "check_ir $level"
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set lib_dir [file join $::env(PLATFORM_DIR) lib]
set activity [setting ACTIVITY 0.2]
switch $level {
  bchd_engine {
    set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
  }
  bchd {
    set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
  }
  default {
    puts "FAIL run: unknown level $level"
    exit 1
  }
}

# Power step, in a session of its own. Wherever a Liberty view is loaded the solver adds the timer's own power to
# what it is given, so the analysis below reads none.
if {[setting STEP ""] eq "power"} {
  read_db [need_file $::env(ODB)]
  read_liberty [need_file $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach macro $macros {
    read_liberty [need_file $lib_dir/${macro}_typ_1p20V_25C.lib]
  }
  set ::clock_tree_built 1
  source [need_file [file join $root constraints $level func.sdc]]
  set_propagated_clock [all_clocks]
  set_power_activity -global -activity $activity -duty 0.5
  set_power_activity -input -activity $activity -duty 0.5
  set handle [open $::env(POWER_OUT) w]
  puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} {
      set name [string map {\\ {}} [get_full_name $inst]]
      puts $handle [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
  }
  close $handle
  exit 0
}

if {[setting SUMMARY ""] eq ""} {
  puts "FAIL run: SUMMARY is not set"
  exit 1
}
set summary $::env(SUMMARY)
set work_dir [file rootname $summary]
file mkdir $work_dir

# The chip has one VDD and one VSS strap in every 100 um of height. Where they fall on the block is not known, so
# the VDD strap is tried at each offset from the die's south edge and the VSS strap half a pitch from it.
set chip_pitch 100.0
set offsets [setting OFFSETS {0 25 50 75}]
set power_scale [setting POWER_SCALE 1.0]
set block_limit 3.0

set limits_text [read_text [file join $root signoff $level.limits.toml]]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit]} {
  stop "no ir_drop_pct in signoff/$level.limits.toml"
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib] -> supply]} {
  stop "no nom_voltage in the typical cell library"
}

set odb [need_file $::env(ODB)]

# Power of each instance: the sign-off run's workload when it is given, else the typical corner at a fixed activity
set power_file [setting POWER_TSV ""]
if {$power_file ne ""} {
  set source "workload of the sign-off run, $power_file"
} else {
  set power_file [file join $work_dir power.tsv]
  file delete $power_file
  set ::env(STEP) power
  set ::env(POWER_OUT) $power_file
  if {[catch {exec [setting OPENROAD openroad] -no_init -no_splash -exit $script >& $work_dir/power.log}]} {
    stop "the power step failed, see $work_dir/power.log"
  }
  unset ::env(STEP)
  set source "typical corner in func mode, every data net toggling in [expr {100 * $activity}]% of cycles, clock gates open"
}
set handle [open [need_file $power_file]]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  stop "$power_file has no instance and total_w columns"
}
set watts [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $handle

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
say "IR drop of $level from $odb at $supply V"

# The flow's set_layer_rc rewrites the layers' resistance in the database, so the kit's own values go back in
set tech_lef [read_text [need_file [file join $::env(PLATFORM_DIR) lef sg13g2_tech.lef]]]
set restored 0
foreach {match name body} [regexp -all -inline -line {^LAYER (\S+)\s*$((?:\n(?!END).*)*)} $tech_lef] {
  if {[regexp -line {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $body -> ohms] && [$tech findLayer $name] ne "NULL"} {
    [$tech findLayer $name] setResistance $ohms
    incr restored
  }
}
if {$restored < 10} {
  stop "only $restored layer resistances found in the technology LEF"
}
say "INFO resistance: $restored layers as the technology LEF gives them"

# Each engine at the top draws its own level's power over its TopMetal1 pins
set engine_watts 0.0
if {$level eq "bchd"} {
  if {[setting ENGINE_SUMMARY ""] eq ""} {
    stop "ENGINE_SUMMARY is not set"
  }
  if {![regexp -line {^INFO power: ([0-9.eE+-]+) W} [read_text $::env(ENGINE_SUMMARY)] -> engine_watts]} {
    stop "no engine power in $::env(ENGINE_SUMMARY)"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bchd_engine"} {
      dict set watts [$inst getName] $engine_watts
    }
  }
}

# Every instance that draws current must sit on both supply nets, or its current is lost
set scene [sta::cmd_scene]
set total 0.0
set connected 0.0
set given 0
set missing {}
set loose {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    if {[[$inst getMaster] getType] in {CORE BLOCK} || [[$inst getMaster] isBlock]} {
      lappend missing $name
    }
    continue
  }
  set power [expr {[dict get $watts $name] * $power_scale}]
  psm::set_inst_power $inst $scene $power
  set total [expr {$total + $power}]
  incr given
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {$power > 0 && ("VDD" ni $nets || "VSS" ni $nets)} {
    lappend loose $name
  } else {
    set connected [expr {$connected + $power}]
  }
}
say [format "INFO power: %.6g W over %d instances, from the %s" $total $given $source]
if {$power_scale != 1.0} {
  say "WARN power: scaled by $power_scale"
}
set detail "[llength $missing] logic instances or macros without a power figure"
if {[llength $missing] > 0} {
  append detail ", first: [lrange $missing 0 4]"
}
result [expr {[llength $missing] == 0 && $total > 0}] power $detail
set detail "[llength $loose] instances with power but a supply pin off VDD or VSS"
if {[llength $loose] > 0} {
  append detail ", first: [lrange $loose 0 4]"
}
result [expr {[llength $loose] == 0}] power/connected $detail
if {$level eq "bchd"} {
  say [format "INFO engines: each copy draws %.6g W, lumped on its supply pins; the engines' own grid is left to their level" \
    $engine_watts]
}

# Vertical TopMetal1 straps of a net, merged where a strap is made of pieces
proc straps {net_name} {
  set pieces [dict create]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] >= [$box getDY]} {
        continue
      }
      dict lappend pieces [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax] [$box getDX]]
    }
  }
  return $pieces
}

proc sources {net_name offset path} {
  set die [$::block getDieArea]
  set count 0
  set handle [open $path w]
  dict for {x pieces} [straps $net_name] {
    for {set y [expr {$offset + [microns [$die yMin]]}]} {$y <= [microns [$die yMax]]} {set y [expr {$y + $::chip_pitch}]} {
      set at [ord::microns_to_dbu $y]
      foreach piece $pieces {
        lassign $piece low high width
        if {$at >= $low && $at <= $high} {
          set volts [expr {$net_name eq "VDD" ? $::supply : 0.0}]
          puts $handle [format "%.3f,%.3f,%.3f,%.4f" [microns $x] $y [microns $width] $volts]
          incr count
          break
        }
      }
    }
  }
  close $handle
  return $count
}

foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL" || [dict size [straps $net_name]] == 0} {
    stop "$net_name has no vertical TopMetal1 strap in $odb"
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Worst drop of each net over the strap offsets
foreach net_name {VDD VSS} {
  set worst -1.0
  set shift [expr {$net_name eq "VDD" ? 0.0 : $chip_pitch / 2}]
  foreach offset $offsets {
    set at [expr {fmod($offset + $shift, $chip_pitch)}]
    set stem [file join $work_dir ${net_name}_$offset]
    set count [sources $net_name $at $stem.vsrc]
    if {$count == 0} {
      stop "no crossing of $net_name straps with a chip strap at $at um"
    }
    file delete $stem.voltage.csv
    tee -variable text [list analyze_power_grid -net $net_name -vsrc $stem.vsrc -voltage_file $stem.voltage.csv]
    set complaints [regexp -all -line -inline {^\[(?:WARNING|ERROR) PSM-\d+\].*$} $text]
    if {[llength $complaints] > 0} {
      stop "analyze_power_grid on $net_name: [lindex $complaints 0]"
    }
    if {![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $text -> solved] || abs($solved - $connected) > 0.01 * $connected} {
      stop "analyze_power_grid on $net_name drew [expr {[info exists solved] ? $solved : "no"}] W of the $connected W given"
    }

    set handle [open [need_file $stem.voltage.csv]]
    gets $handle header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      stop "unexpected header in $stem.voltage.csv: $header"
    }
    set rows 0
    set here -1.0
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      if {![string is double -strict $volts]} {
        stop "unreadable voltage in $stem.voltage.csv: $line"
      }
      incr rows
      set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
      if {$drop > $here} {
        set here $drop
        set place [format "%s at (%.1f, %.1f) um" $inst $x $y]
      }
    }
    close $handle
    if {$rows == 0} {
      stop "no voltage in $stem.voltage.csv"
    }
    say [format "INFO drop/%s: %.2f mV with the chip strap at %.0f um and %d sources, at %s" \
      $net_name [expr {1000 * $here}] $at $count $place]
    if {$here > $worst} {
      set worst $here
      set where [format "%s, chip strap at %.0f um" $place $at]
    }
  }
  set percent [expr {100 * $worst / $supply}]
  dict set drops $net_name $percent
  result [expr {$percent <= $limit}] drop/$net_name [format "%.2f mV, %.3f%% of %.2f V (limit %.2f%%), at %s" \
    [expr {1000 * $worst}] $percent $supply $limit $where]
}

# The whole block's share, once both levels are known
if {$level eq "bchd"} {
  set engine_text [read_text $::env(ENGINE_SUMMARY)]
  foreach net_name {VDD VSS} {
    if {![regexp -line "^(?:PASS|FAIL) drop/$net_name: \[0-9.\]+ mV, (\[0-9.\]+)%" $engine_text -> engine_percent]} {
      stop "no $net_name drop in $::env(ENGINE_SUMMARY)"
    }
    set sum [expr {$engine_percent + [dict get $drops $net_name]}]
    result [expr {$sum <= $block_limit}] block/$net_name \
      [format "engine %.3f%% and top %.3f%%, together %.3f%% (limit %.1f%%)" $engine_percent [dict get $drops $net_name] \
      $sum $block_limit]
  }
}

finish
