# Placed cells of the final databases against the plan's estimates

set check_name count-cells
source [file join [file dirname [info script]] check_report.tcl]
if {[info exists ::env(SUMMARY)]} {
  set summary $::env(SUMMARY)
}

# Fillers take up space but carry no function, so they are left out of the count
proc count_level {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [need_file $path]
  set block [[$db getChip] getBlock]
  set counts [dict create placed 0 flops 0 buffers 0 antennas 0 ties 0 fillers 0 macros 0 engines 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      stop "[$inst getName] of $path is not placed"
    }
    if {[$master isBlock]} {
      if {$name eq "bchd_engine"} {
        dict incr counts engines
      } else {
        dict incr counts macros
      }
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      dict incr counts fillers
      continue
    }
    dict incr counts placed
    if {[$master isSequential]} {
      dict incr counts flops
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
      dict incr counts buffers
    }
    if {[string match sg13g2_antenna* $name]} {
      dict incr counts antennas
    }
    if {[string match sg13g2_tie* $name]} {
      dict incr counts ties
    }
  }
  return $counts
}

proc report_level {level counts estimate} {
  set placed [dict get $counts placed]
  say [format "INFO %s: %d placed cells, %d%% of the estimate of %d (%d registers, %d buffers, inverters and delay cells, %d antenna diodes, %d tie cells; %d macros; %d fillers not counted)" \
    $level $placed [expr {round(100.0 * $placed / $estimate)}] $estimate [dict get $counts flops] \
    [dict get $counts buffers] [dict get $counts antennas] [dict get $counts ties] [dict get $counts macros] \
    [dict get $counts fillers]]
}

set engine [count_level $::env(ENGINE_ODB)]
set top [count_level $::env(TOP_ODB)]

result [expr {[dict get $engine engines] == 0 && [dict get $engine macros] == 2}] engine/contents \
  "[dict get $engine macros] macros and [dict get $engine engines] engines in the engine"
result [expr {[dict get $top engines] == 4 && [dict get $top macros] == 5}] top/contents \
  "[dict get $top macros] macros and [dict get $top engines] engines in the top"

report_level bchd_engine $engine 17500
report_level bchd $top 12000
set whole [expr {[dict get $top placed] + [dict get $top engines] * [dict get $engine placed]}]
set macros [expr {[dict get $top macros] + [dict get $top engines] * [dict get $engine macros]}]
say [format "INFO block: %d placed cells in the top and %d engines, %d%% of the estimate of 82000, and %d macros" \
  $whole [dict get $top engines] [expr {round(100.0 * $whole / 82000)}] $macros]
result [expr {$macros == 13}] block/macros "$macros macros in the block"
finish
