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
  return [file join $::build_dir $stage.odb]
}

# Libraries
proc platform_file {kind name} {
  set path [file join $::platform_dir $kind $name]
  if {![file exists $path]} {
    fail "missing platform file $path"
  }
  return $path
}

proc read_libraries {} {
  foreach lib [concat sg13g2_stdcell $::macro_masters] {
    read_liberty [platform_file lib ${lib}_$::corner.lib]
  }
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

# Ports in the order of the module header, buses bit 0 first
proc port_order {netlist top} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  if {![regexp -indices "module\\s+\\\\?$top\\s*\\(" $text start]} {
    fail "module $top not found in $netlist"
  }
  set header_end [string first ");" $text [lindex $start 1]]
  set header [string range $text [expr {[lindex $start 1] + 1}] [expr {$header_end - 1}]]
  set body [string range $text $header_end [string first endmodule $text $header_end]]
  set ranges [dict create]
  foreach {match msb lsb name} [regexp -all -inline {(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([^\s;]+)\s*;} $body] {
    dict set ranges $name [list $msb $lsb]
  }
  set ports {}
  foreach name [split [regsub -all {[\s\\]} $header ""] ,] {
    lassign [dict get $ranges $name] msb lsb
    if {$msb eq ""} {
      lappend ports $name
      continue
    }
    set step [expr {$msb >= $lsb ? 1 : -1}]
    for {set bit $lsb} {$bit != $msb + $step} {incr bit $step} {
      lappend ports "$name\[$bit\]"
    }
  }
  return $ports
}

proc ports_matching {ports patterns} {
  set found {}
  foreach port $ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $port
        break
      }
    }
  }
  return $found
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

# Flops, memories aside
proc flops {} {
  set found {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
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
