# Spare cell groups, shared by both levels

proc spare_masters {} {
  set masters [dict create tie $::spare_tie_cell]
  foreach {kind master count} $::spare_mix {
    dict set masters $kind $master
  }
  return $masters
}

# Inputs of one group that a tie cell holds: every gate input, and each flop's D
proc spare_tied_inputs {} {
  set count 0
  foreach {kind name number} $::spare_mix {
    set master [[ord::get_db] findMaster $name]
    if {[$master isSequential]} {
      incr count $number
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr count $number
      }
    }
  }
  return $count
}

proc spare_group_size {} {
  set cells 0
  foreach {kind master count} $::spare_mix {
    incr cells $count
  }
  return [expr {$cells + int(ceil([spare_tied_inputs] / double($::spare_tie_fanout)))}]
}

proc spare_group_count {} {
  set groups 0
  foreach {label patterns excluded count clock} $::spare_units {
    incr groups $count
  }
  return $groups
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_cells {patterns excluded} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
        break
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set member 0
        break
      }
    }
    if {$member} {
      lappend cells $inst
    }
  }
  return $cells
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point centres} {
  set best 0
  set best_distance [distance $point [lindex $centres 0]]
  for {set index 1} {$index < [llength $centres]} {incr index} {
    set d [distance $point [lindex $centres $index]]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# k-means from equal runs along the cloud's wider side, so that the result repeats
proc cluster_centres {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
  set total [llength $sorted]
  set members {}
  for {set index 0} {$index < $count} {incr index} {
    lappend members [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set centres {}
    foreach cluster $members {
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend centres [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    }
    set next [lrepeat $count {}]
    foreach point $points {
      set index [lindex [nearest $point $centres] 0]
      lset next $index [concat [lindex $next $index] [list $point]]
    }
    if {[lsearch -exact [lmap cluster $next {llength $cluster}] 0] >= 0 || $next eq $members} {
      break
    }
    set members $next
  }
  return $centres
}

# The reset that most of a unit's flops on the given clock use. A reset held by a tie
# cell does not count.
proc unit_reset {cells clock} {
  set resets [dict create]
  foreach inst $cells {
    if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {$clock ni [lmap found $clocks {get_full_name $found}]} {
      continue
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    set driver [[$reset getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict incr resets [[$reset getNet] getName]
  }
  if {[dict size $resets] == 0} {
    fail "spares: no reset flops on $clock"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]
}

proc create_spare_group {group location clock_net reset_net} {
  set block [ord::get_db_block]
  set tied {}
  foreach {kind name count} $::spare_mix {
    set master [[ord::get_db] findMaster $name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${group}_$kind$index"]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        lappend tied [$inst findITerm D]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tied $iterm
        }
      }
    }
  }

  # One tie cell for each run of inputs, in the order the cells were made
  set tie_master [[ord::get_db] findMaster $::spare_tie_cell]
  set tie_pin ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set tie_pin [$mterm getName]
    }
  }
  set index 0
  for {set first 0} {$first < [llength $tied]} {incr first $::spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master "${group}_tie$index"]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${group}_low$index"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
}

proc spare_insts {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set anchors [dict create]
  foreach {label patterns excluded count clock} $::spare_units {
    set cells [unit_cells $patterns $excluded]
    if {[llength $cells] < $count} {
      fail "spares: unit $label has [llength $cells] cells"
    }
    set reset [unit_reset $cells $clock]
    set clock_net [[$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
    set reset_net [$block findNet $reset]
    set points [lmap inst $cells {cell_centre $inst}]

    # Each group goes to the unit cell nearest its cluster's centre, never over a macro
    set index 0
    foreach centre [cluster_centres $points $count] {
      set best [lindex $points [lindex [nearest $centre $points] 0]]
      set group "spare_${label}_[incr index]"
      create_spare_group $group $best $clock_net $reset_net
      dict set anchors $group [list $label $best]
      puts [format "spares: %s at (%.1f, %.1f) on %s, reset %s" $group \
        [expr {[lindex $best 0] / double($micron)}] [expr {[lindex $best 1] / double($micron)}] $clock $reset]
    }
  }

  # Supplies first, since a dont_touch cell takes no new connection. Flops stay free,
  # because the tree builder stops on a dont_touch flop (ODB-0370).
  global_connect
  foreach inst [spare_insts] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }

  # Only the spares move: every other cell is held while they are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  join_regions
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set spares [spare_insts]
  set area 0.0
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # Spread of each group, and how far each unit's cells lie from the nearest group
  set centres {}
  dict for {group item} $anchors {
    set xs {}
    set ys {}
    foreach inst $spares {
      if {[string match ${group}_* [$inst getName]]} {
        lassign [cell_centre $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    puts [format "spares: %s spans %.1f x %.1f um" $group \
      [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}] \
      [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]]
  }
  set far 0
  foreach {label patterns excluded count clock} $::spare_units {
    set worst 0
    foreach inst [unit_cells $patterns $excluded] {
      set worst [expr {max($worst, [lindex [nearest [cell_centre $inst] $centres] 1])}]
    }
    set worst [expr {$worst / double($micron)}]
    puts [format "spares: unit %s within %.0f um of a group (reach %.0f um)" $label $worst $::spare_reach]
    if {$worst > $::spare_reach} {
      incr far
    }
  }
  puts [format "spares: %d groups, %d cells, %.0f um2" [dict size $anchors] [llength $spares] $area]
  if {$far > 0} {
    fail "spares: $far units have cells beyond the reach of every group"
  }
}

# Every group whole, fixed, of its planned masters, with gate inputs on its ties and the
# flops on a clock and a reset
proc check_spares {} {
  set masters [spare_masters]
  set faults 0
  set groups [dict create]
  foreach inst [spare_insts] {
    set name [$inst getName]
    if {![regexp {^(spare_.+_[0-9]+)_([a-z]+)[0-9]+$} $name -> group kind] || ![dict exists $masters $kind]} {
      puts "spares: $name is not a planned spare"
      incr faults
      continue
    }
    dict incr groups $group
    set master [$inst getMaster]
    if {[$master getName] ne [dict get $masters $kind]} {
      puts "spares: $name is a [$master getName]"
      incr faults
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      puts "spares: $name is [$inst getPlacementStatus]"
      incr faults
    }
    if {$kind eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ([$master isSequential] && $pin ne "D")} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match ${group}_tie* [[$driver getInst] getName]]} {
        puts "spares: $name/$pin is not on its group's tie"
        incr faults
      }
    }
    if {[$master isSequential]} {
      foreach pin {CLK RESET_B} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          puts "spares: $name/$pin is open"
          incr faults
        }
      }
    }
  }
  set size [spare_group_size]
  dict for {group cells} $groups {
    if {$cells != $size} {
      puts "spares: $group has $cells cells, not $size"
      incr faults
    }
  }
  if {[dict size $groups] != [spare_group_count]} {
    puts "spares: [dict size $groups] groups, not [spare_group_count]"
    incr faults
  }
  puts "spares: [dict size $groups] groups of $size cells checked, $faults faults"
  return $faults
}
