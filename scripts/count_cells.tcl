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
  set counts [dict create placed 0 flops 0 buffers 0 antennas 0 ties 0 fillers 0 macros 0 engines 0 spares 0 fixed 0]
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
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
      if {[$inst getPlacementStatus] eq "FIRM"} {
        dict incr counts fixed
      }
      continue
    }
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

# Spares are counted apart, so the other figures are those of the logic alone
proc report_level {level counts estimate} {
  set placed [dict get $counts placed]
  set spares [dict get $counts spares]
  set logic [expr {$placed - $spares}]
  say [format "INFO %s: %d placed cells with spares, %d without, %d%% of the estimate of %d (%d registers, %d buffers, inverters and delay cells, %d antenna diodes, %d tie cells; %d macros; %d fillers not counted)" \
    $level $placed $logic [expr {round(100.0 * $logic / $estimate)}] $estimate [dict get $counts flops] \
    [dict get $counts buffers] [dict get $counts antennas] [dict get $counts ties] [dict get $counts macros] \
    [dict get $counts fillers]]
  result [expr {$spares > 0 && [dict get $counts fixed] == $spares}] $level/spares \
    [format "%d spare cells, %.1f%% of the placed cells, %d of them fixed" $spares [expr {100.0 * $spares / $placed}] \
      [dict get $counts fixed]]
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
set spares [expr {[dict get $top spares] + [dict get $top engines] * [dict get $engine spares]}]
set macros [expr {[dict get $top macros] + [dict get $top engines] * [dict get $engine macros]}]
say [format "INFO block: %d placed cells in the top and %d engines with spares, %d without, %d%% of the estimate of 82000, and %d macros" \
  $whole [dict get $top engines] [expr {$whole - $spares}] [expr {round(100.0 * ($whole - $spares) / 82000)}] $macros]
result [expr {$macros == 13}] block/macros "$macros macros in the block"
finish
