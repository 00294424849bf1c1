# Procs shared by the stage scripts of both levels

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "FAILED: $message"
  exit 1
}

proc stage_path {stage} {
  if {$stage eq "final"} {
    return [file join $::build_dir final final.odb]
  }
  return [file join $::build_dir $stage.odb]
}

proc read_text {path} {
  if {![file exists $path]} {
    if {[info exists ::stage] && [info exists ::needs_views] && $::stage in $::needs_views} {
      fail "missing $path"
    }
    return 0
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Libraries
proc platform_file {kind name} {
  set path [file join $::platform_dir $kind $name]
  if {![file exists $path]} {
    fail "missing platform file $path"
  }
  return $path
}

# Slow corner for setup, fast for hold, and the typical one, where the SRAMs' inputs
# allow the least transition after the fast corner; each partition brings its own view
# of each corner.
set view_corners {
  slow {sg13g2_stdcell slow_1p08V_125C macros slow_1p08V_125C}
  typ {sg13g2_stdcell typ_1p20V_25C macros typ_1p20V_25C}
  fast {sg13g2_stdcell fast_1p32V_m40C macros fast_1p32V_m55C}
}
set corner_files $view_corners

proc read_libraries {} {
  define_corners {*}[dict keys $::corner_files]
  dict for {corner files} $::corner_files {
    read_liberty -corner $corner [platform_file lib sg13g2_stdcell_[dict get $files sg13g2_stdcell].lib]
    foreach master $::macro_masters {
      read_liberty -corner $corner [platform_file lib ${master}_[dict get $files macros].lib]
    }
    foreach view [partition_views $corner] {
      read_liberty -corner $corner $view
    }
  }
}

# Cells that repair must not pick, as in the platform
proc set_flow_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# A partition's timing views exist once it is routed; before that it is timed as a black box
proc partition_views {corner} {
  if {![info exists ::partition_views]} {
    return {}
  }
  set views {}
  foreach pattern $::partition_views {
    set view [string map [list CORNER $corner] $pattern]
    if {[file exists $view]} {
      lappend views $view
    } elseif {[info exists ::needs_views] && $::stage in $::needs_views} {
      fail "missing partition view $view"
    }
  }
  return $views
}

proc read_physical {} {
  read_lef [platform_file lef sg13g2_tech.lef]
  read_lef [platform_file lef sg13g2_stdcell.lef]
  foreach master $::macro_masters {
    read_lef [platform_file lef $master.lef]
  }
  foreach abstract $::abstracts {
    if {![file exists $abstract]} {
      fail "missing abstract $abstract"
    }
    read_lef $abstract
  }
}

# Design queries
proc insts_of_master {master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([ord::microns_to_dbu 1], 2)}]
}

# Area that the scan swap will add: each plain flop becomes its scan twin (sg13g2_dfrbp*
# to sg13g2_sdfrbp*), so the outline is sized for the netlist that is placed
proc scan_area_increase {} {
  set db [ord::get_db]
  set increase 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match sg13g2_dfrbp* $name]} {
      continue
    }
    set twin [$db findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} $name]]
    if {$twin eq "NULL"} {
      fail "no scan twin for $name"
    }
    set delta [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
    set increase [expr {$increase + $delta}]
  }
  return [expr {$increase / pow([ord::microns_to_dbu 1], 2)}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Tracks
proc make_cell_tracks {} {
  # The platform's own tracks miss the cells' grid. These pitches match the 0.48 um
  # site and the 3.78 um row, so every pin of a cell lies on a track.
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Macros
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc set_halo {inst halo} {
  set margin [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# Pins, evenly spread along one edge of the die, in list order
proc place_pin_row {pins side from to} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set y0 [ord::dbu_to_microns [$die yMin]]
  set x1 [ord::dbu_to_microns [$die xMax]]
  set y1 [ord::dbu_to_microns [$die yMax]]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  switch $side {
    south - north {
      set layer $::pin_layer_vertical
      set pitch 0.48
      set size {0.2 1.0}
    }
    west - east {
      set layer $::pin_layer_horizontal
      set pitch 0.42
      set size {1.0 0.2}
    }
  }
  if {$count > 1 && $step < 2 * $pitch} {
    fail "$count pins do not fit between $from and $to on the $side edge"
  }
  set index 0
  foreach pin $pins {
    set along [snap [expr {$from + $index * $step}] $pitch]
    switch $side {
      south {set location [list $along [expr {$y0 + 0.5}]]}
      north {set location [list $along [expr {$y1 - 0.5}]]}
      west {set location [list [expr {$x0 + 0.5}] $along]}
      east {set location [list [expr {$x1 - 0.5}] $along]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# Inputs that buffer_ports left without a buffer of their own, clocks aside
# Design rules, with the inputs that the flow's SDC holds set free while they are repaired:
# repair skips a net under case analysis, and the top's test_mode net, held at 0, crossed
# 4 mm with a 13 ns slew
proc repair_electrical {args} {
  set held [get_ports $::held_inputs]
  unset_case_analysis $held
  repair_design {*}$::design_margins {*}$args
  set_case_analysis 0 $held
}

proc buffer_held_inputs {} {
  set block [ord::get_db_block]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL} || [$bterm getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "input_$name"]
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    puts "place: buffer [$buffer getName] on input [$bterm getName]"
  }
}

# Buffers that repair and the tree builder add join no group, and the legalizer can
# then find no site for one that lands inside an exclusive region or over a macro
# that such a region surrounds. A new cell joins a group when it lies inside the
# group's region or when every cell that it connects to is a member.
# Cells whose names match any of the patterns, macros aside, and their area in um2
proc fence_members {patterns} {
  set members {}
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  return [list $members $area]
}

# The cells under a prefix that lie between the macros' pins and the first register on
# either side, registers included, and their area in um2
proc bank_port_cells {macros prefix} {
  set found [dict create]
  set front {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend front [list $net [$iterm isOutputSignal]]
      }
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net forward
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match "$prefix*" [$inst getName]]
            || ($forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])
            || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        if {[$master isSequential]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [list $other_net $forward]
          }
        }
      }
    }
    set front $next
  }
  set area 0
  dict for {name inst} $found {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list [dict values $found] $area]
}

# An exclusive region over one box (um), holding the given cells in a group of its name
proc make_fence {name members box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  set ::placed_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set group [region_of_location $block $inst]
    if {$group eq ""} {
      set group [group_of_neighbours $inst]
    }
    if {$group eq "" && [over_macro $block $inst]} {
      set group [nearest_region_group $block $inst]
    }
    if {$group ne ""} {
      $group addInst $inst
      incr joined
    }
  }
  puts "regions: $joined new cells joined a group"
}

proc region_of_location {block inst} {
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex $groups 0]
      }
    }
  }
  return ""
}

proc over_macro {block inst} {
  lassign [$inst getLocation] x y
  foreach macro $::placed_macros {
    set box [$macro getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# A cell that repair put over a macro joins the nearest of the listed regions. Hold
# buffers at bank 1's address pins, left out of the band, were legalized 265 um away
# under the bank, where their nets broke the slew limit.
proc nearest_region_group {block inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach region [$block getRegions] {
    if {[$region getName] ni $::macro_regions || [llength [$region getGroups]] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
      set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
      if {$dx + $dy < $best_distance} {
        set best [lindex [$region getGroups] 0]
        set best_distance [expr {$dx + $dy}]
      }
    }
  }
  return $best
}

proc group_of_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set group [$neighbour getGroup]
      if {$group eq "NULL"} {
        return ""
      }
      if {$group ni $found} {
        lappend found $group
      }
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Flops, macros and partitions aside
proc flops {} {
  set found {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend found $cell
    }
  }
  return $found
}

proc plain_flops {} {
  set plain {}
  foreach cell [flops] {
    if {[sta::LibertyCell_test_cell [get_lib_cells -of_objects $cell]] eq "NULL"} {
      lappend plain $cell
    }
  }
  return $plain
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    fail "ports without a pin: [lrange $missing 0 9]"
  }
}
