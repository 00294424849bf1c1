# Floorplan and scan check of a placed or final level, run by openroad with LEVEL, BUILD_DIR, PLATFORM_DIR and NETLIST
# set, and ODB for a database other than the placed one

set failures 0

proc result {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    stop "missing file $path"
  }
  return $path
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

foreach name {LEVEL BUILD_DIR PLATFORM_DIR NETLIST} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/flow.tcl
source $root/flow/lib/grid.tcl
source $root/flow/lib/plan.tcl
source [need_file $root/flow/$level/setup.tcl]
set netlist [need_file $::env(NETLIST)]
set scan_odb [need_file [file join $::env(BUILD_DIR) scan.odb]]
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set place_odb [need_file $::env(ODB)]
} else {
  set place_odb [need_file [file join $::env(BUILD_DIR) place.odb]]
}
puts "INFO database $place_odb"

read_db $place_odb
read_liberty [need_file [file join $::env(PLATFORM_DIR) lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Ports of the module header in order, buses from bit 0
set handle [open $netlist]
set text [read $handle]
close $handle
if {![regexp -indices "module\\s+\\\\?$design\\s*\\((\[^;\]*)\\);" $text -> header_range]} {
  stop "module $design not found in $netlist"
}
set header [string range $text {*}$header_range]
set text [string range $text [lindex $header_range 1] [string first endmodule $text [lindex $header_range 1]]]
set ports {}
foreach name [split [regsub -all {[\s\\]} $header ""] ,] {
  if {[regexp "(?:input|output)\\s+\\\[(\\d+):(\\d+)\\\]\\s+$name\\s*;" $text -> msb lsb]} {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  } else {
    lappend ports $name
  }
}

# Settings
if {$level eq "bchd_engine"} {
  result [expr {$utilization == 0.52}] settings/utilization "target $utilization"
  result [expr {$scan_chains == 2 && $scan_chains_inside == 0}] settings/scan_chains \
    "$scan_chains chains, $scan_chains_inside through partitions"
} else {
  result [expr {$scan_chains == 10 && $scan_chains_inside == 8}] settings/scan_chains \
    "$scan_chains chains, $scan_chains_inside through partitions"
}
set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign $signal_layers bottom top
result [expr {[lsearch $metals $bottom] >= 0 && $top eq "Metal5"}] settings/signal_layers "$bottom to $top"
result [expr {$supply_pin_layer eq "TopMetal1" && $strap_layer eq "TopMetal1"}] settings/supply_layer \
  "pins on $supply_pin_layer, straps on $strap_layer"
result [expr {$macro_halo > 0}] settings/halo "$macro_halo um"

# Utilization of the netlist as placed, with scan flops and before repair, in the final outline
if {$level eq "bchd_engine"} {
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $scan_odb
  set scan_block [[$scan_db getChip] getBlock]
  set area 0.0
  foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set scan_core [$scan_block getCoreArea]
  set core_area [expr {[microns [$scan_core dx]] * [microns [$scan_core dy]]}]

  # Spares join the netlist at placement, so they count towards the target
  set spare_area 0.0
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr spares
    }
  }
  set used [expr {($area + $spare_area) / $core_area}]
  puts [format "INFO utilization without spares: %.1f%% with scan flops, before repair" [expr {100 * $area / $core_area}]]
  result [expr {$spares > 0}] spares "$spares spare cells of [format %.0f $spare_area] um2"
  result [expr {abs($used - 0.52) <= 0.02}] utilization \
    [format "%.1f%% of %.0f um2 with scan flops and spares, before repair (52 +-2)" [expr {100 * $used}] $core_area]
  # Fill and decap cells (CORE SPACER) are left out, so the figure holds for the final database too
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "INFO utilization after scan and placement: %.1f%% with spares, %.1f%% without" \
    [expr {100 * $area / $core_area}] [expr {100 * ($area - $spare_area) / $core_area}]]
}

# Halos, and no row under a macro or its halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    result 0 halo/[$inst getName] "no halo"
    continue
  }
  set width [microns [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr rows_inside
    }
  }
  result [expr {$width >= $macro_halo && $rows_inside == 0}] halo/[$inst getName] \
    "$width um, $rows_inside rows inside"
}

# Pins: side and position along it, by port name
set pin_side [dict create]
set pin_at [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$sig in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
          result 0 supply_pins/$name "a pin on $layer"
        }
        continue
      }
      if {[lsearch $metals $layer] < 0} {
        result 0 signal_pins/$name "a pin on $layer"
      }
      if {[$box yMin] == [$die yMin]} {
        dict set pin_side $name south
        dict set pin_at $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {[$box yMax] == [$die yMax]} {
        dict set pin_side $name north
        dict set pin_at $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } elseif {[$box xMin] == [$die xMin]} {
        dict set pin_side $name west
        dict set pin_at $name [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box xMax] == [$die xMax]} {
        dict set pin_side $name east
        dict set pin_at $name [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  result [expr {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0}] supply_pins/$name "pins on TopMetal1"
}

# A group lies on its edge in file order
proc check_order {item names side} {
  set previous ""
  foreach name $names {
    if {![dict exists $::pin_side $name] || [dict get $::pin_side $name] ne $side} {
      result 0 pins/order/$item "$name is not on the $side edge"
      return
    }
    set at [dict get $::pin_at $name]
    if {$previous ne "" && $at <= [dict get $::pin_at $previous]} {
      result 0 pins/order/$item [format "%s at %.2f um is not past %s at %.2f um, which the file puts before it" \
        $name $at $previous [dict get $::pin_at $previous]]
      return
    }
    set previous $name
  }
  result [expr {[llength $names] > 0}] pins/order/$item "[llength $names] pins on the $side edge in file order"
}

# Every pin of a set between two bounds along its edge
proc check_span {item names low high} {
  set outside {}
  foreach name $names {
    if {![dict exists $::pin_at $name] || [dict get $::pin_at $name] < $low || [dict get $::pin_at $name] > $high} {
      lappend outside $name
    }
  }
  result [expr {[llength $names] > 0 && [llength $outside] == 0}] pins/span/$item \
    [format "%d pins between %.2f and %.2f um, outside: %s" [llength $names] $low $high [lrange $outside 0 9]]
}

# Extent of the placed pins of a set along their edge
proc span {names} {
  set positions {}
  foreach name $names {
    if {[dict exists $::pin_at $name]} {
      lappend positions [dict get $::pin_at $name]
    }
  }
  if {[llength $positions] == 0} {
    return {Inf -Inf}
  }
  return [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

proc by_master {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Side of a macro that its signal pins face, from the placed pin shapes
proc pin_face {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + [$pin_box yCenter]}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set mean [expr {$sum / $count}]
  if {$mean < [$box yMin] + 0.1 * [$box getDY]} {
    return south
  }
  if {$mean > [$box yMax] - 0.1 * [$box getDY]} {
    return north
  }
  return middle
}

set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set die_y0 [microns [$die yMin]]
set die_y1 [microns [$die yMax]]
set unplaced {}
foreach port $ports {
  if {![dict exists $pin_side $port]} {
    lappend unplaced $port
  }
}
result [expr {[llength $unplaced] == 0}] pins/placed "[llength $ports] ports, unplaced: [lrange $unplaced 0 9]"

# Pin order, from the file the floorplan read: every port listed once, each group in
# order, and each edge holding exactly its groups, one after the other in file order
set pin_groups [read_pin_order [file join $root $pin_order]]
lassign [pin_order_mismatch $pin_groups $ports] missing extra
result [expr {[llength $missing] == 0 && [llength $extra] == 0}] pins/file \
  "$pin_order, not listed: [lrange $missing 0 9], not ports: [lrange $extra 0 9]"
foreach group $pin_groups {
  lassign $group name side names
  check_order $name $names $side
}
foreach side {south west north east} {
  set expected {}
  foreach group $pin_groups {
    if {[lindex $group 1] eq $side} {
      set expected [concat $expected [lindex $group 2]]
    }
  }
  set placed {}
  dict for {name pin} $pin_side {
    if {$pin eq $side} {
      lappend placed [list $name [dict get $pin_at $name]]
    }
  }
  set placed [lmap pair [lsort -real -index 1 $placed] {lindex $pair 0}]
  set detail "[llength $placed] pins in file order"
  for {set index 0} {$index < max([llength $placed], [llength $expected])} {incr index} {
    if {[lindex $placed $index] ne [lindex $expected $index]} {
      set detail "pin [expr {$index + 1}] along the edge is [lindex $placed $index], the file has [lindex $expected $index]"
      break
    }
  }
  result [expr {$placed eq $expected}] pins/edge/$side $detail
}

if {$level eq "bchd_engine"} {
  set core_x0 [microns [$core xMin]]
  set core_width [microns [$core dx]]
  foreach row $pin_rows {
    lassign $row from to names
    check_span [join $names +] [lindex [pin_group_ports $pin_groups $names] 1] \
      [expr {$core_x0 + $from * $core_width - 1}] [expr {$core_x0 + $to * $core_width + 1}]
  }
  set rows [lmap names {scan clock codeword {status decoded}} {span [lindex [pin_group_ports $pin_groups $names] 1]}]
  set ok 1
  for {set index 1} {$index < [llength $rows]} {incr index} {
    if {[lindex $rows [expr {$index - 1}] 1] >= [lindex $rows $index 0]} {
      set ok 0
    }
  }
  result $ok pins/arrangement "scan, then clk and rst_n, then cw_, then stat_ and dec_, west to east"

  # Banks face to face at the north end, bank 0 at the edge with its pins down
  set banks [by_master RM_IHPSG13_2P_512x32_c2_bm_bist]
  if {[llength $banks] != 2} {
    result 0 macros/banks "[llength $banks] banks"
  } else {
    lassign $banks bank0 bank1
    set box0 [$bank0 getBBox]
    set box1 [$bank1 getBBox]
    result [expr {[pin_face $bank0] eq "south" && [pin_face $bank1] eq "north"}] macros/faces \
      "bank 0 [$bank0 getOrient] pins [pin_face $bank0], bank 1 [$bank1 getOrient] pins [pin_face $bank1]"
    result [expr {[$box1 yMax] < [$box0 yMin] && [$core yMax] - [$box0 yMax] < [ord::microns_to_dbu 4]}] \
      macros/stack [format "bank 0 %.2f um below the core top, band %.2f um" \
      [microns [expr {[$core yMax] - [$box0 yMax]}]] [microns [expr {[$box0 yMin] - [$box1 yMax]}]]]
    set column [microns [expr {[$core xMax] - [tcl::mathfunc::max [$box0 xMax] [$box1 xMax]]}]]
    result [expr {$column >= 250}] macros/column [format "%.2f um east of the banks" $column]
  }
} else {
  set engines [by_master $partition]
  set banks [by_master RM_IHPSG13_2P_512x32_c2_bm_bist]
  set rings [by_master RM_IHPSG13_2P_256x32_c2_bm_bist]
  if {[llength $engines] != 4 || [llength $banks] != 4 || [llength $rings] != 1} {
    result 0 macros/count "[llength $engines] engines, [llength $banks] banks, [llength $rings] rings"
  } else {
    # Engines in a row along the north, pins south, channels of at most 40 um
    set ok 1
    set detail ""
    set previous ""
    foreach engine $engines {
      set box [$engine getBBox]
      if {[pin_face $engine] ne "south" || [$core yMax] - [$box yMax] > [ord::microns_to_dbu 4]} {
        set ok 0
        append detail "[$engine getName] pins [pin_face $engine]; "
      }
      if {$previous ne ""} {
        set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
        if {$gap <= 0 || $gap > 40} {
          set ok 0
        }
        append detail [format "channel %.2f um; " $gap]
      }
      set previous $box
    }
    result $ok macros/engines $detail

    # Channels between the engines, and the band under the engine row
    lassign $channel_range channel_min channel_max
    set engine_row [lsort -integer -index 0 [lmap engine $engines {list [[$engine getBBox] xMin] $engine}]]
    set engine_row [lmap pair $engine_row {lindex $pair 1}]
    for {set index 1} {$index < [llength $engine_row]} {incr index} {
      set west [lindex $engine_row [expr {$index - 1}]]
      set east [lindex $engine_row $index]
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
      result [expr {$gap >= $channel_min - 1e-6 && $gap <= $channel_max + 1e-6}] channels/[$west getName]-[$east getName] \
        [format "%.2f um (%.0f to %.0f um)" $gap $channel_min $channel_max]
      set x0 [$west_box xMax]
      set x1 [$east_box xMin]
      set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
      set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
      set inside {}
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend inside [$inst getName]
        }
      }
      set detail "[llength $inside] instances inside"
      if {[llength $inside] > 0} {
        append detail ", first: [lrange $inside 0 4]"
      }
      result [expr {[llength $inside] == 0}] channels/[$west getName]-[$east getName]/plain $detail
    }
    set west_end [microns [expr {[[[lindex $engine_row 0] getBBox] xMin] - [$core xMin]}]]
    set east_end [microns [expr {[$core xMax] - [[[lindex $engine_row end] getBBox] xMax]}]]
    puts [format "INFO channels/ends: engine row %.2f um from the core's west edge and %.2f um from its east edge" \
      $west_end $east_end]
    set band [microns [expr {[tcl::mathfunc::min {*}[lmap engine $engines {[$engine getBBox] yMin}]] - [$core yMin]}]]
    result [expr {$band >= $top_band}] channels/band [format "%.2f um under the engines (at least %.0f um)" $band $top_band]

    # Ring and banks in a row along the south, pins north, in order west to east
    set row [concat $rings $banks]
    set ok 1
    set detail ""
    set previous ""
    foreach macro $row {
      set box [$macro getBBox]
      if {[pin_face $macro] ne "north" || [$box yMin] != [$core yMin]} {
        set ok 0
        append detail "[$macro getName] pins [pin_face $macro]; "
      }
      if {$previous ne "" && [$box xMin] <= [$previous xMax]} {
        set ok 0
        append detail "[$macro getName] out of order; "
      }
      set previous $box
    }
    result $ok macros/south_row "ring, banks 0 to 3 west to east, pins north $detail"

    set ring_x0 [microns [[[lindex $rings 0] getBBox] xMin]]
    set gap_x0 [microns [[[lindex $banks 1] getBBox] xMax]]
    set gap_x1 [microns [[[lindex $banks 2] getBBox] xMin]]
    set channel_y0 [microns [[[lindex $banks 0] getBBox] yMax]]
    set channel_y1 [microns [[[lindex $engines 0] getBBox] yMin]]
    set clock [lindex [pin_group_ports $pin_groups clock] 1]
    set egress [lindex [pin_group_ports $pin_groups egress] 1]
    check_span ingress [lindex [pin_group_ports $pin_groups ingress] 1] $die_x0 $ring_x0
    check_span egress_gap [concat $clock $egress] $gap_x0 $gap_x1
    result [expr {[lindex [span $clock] 1] < [lindex [span $egress] 0]}] pins/clock_at_gap_west \
      "clk and rst_n west of the egress pins"
    check_span west [lindex [pin_group_ports $pin_groups {registers test}] 1] $channel_y0 $channel_y1
  }
}

# Scan: every flop of the level has a scan cell
set plain 0
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {$lib_cell eq "" || [get_property $lib_cell is_memory]} {
    continue
  }
  incr flops
  if {[sta::LibertyCell_test_cell $lib_cell] eq "NULL"} {
    incr plain
  }
}
result [expr {$flops > 0 && $plain == 0}] scan/swapped "$flops flops, $plain without scan"

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
