# Metal-only ECO from the spare cells: queries, edits and routing on a routed database

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# The register of an RTL name (hierarchy by dots), whatever suffix synthesis gave it.
# Synthesis names a flop after the output port that it drives where there is one, so
# each register comes with the names it may carry, and exactly one flop must match.
proc find_register {rtl_names} {
  set wanted [lmap name $rtl_names {string map {. /} $name}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [plain_name [$inst getName]]
    foreach candidate $wanted {
      if {$name eq $candidate || [string first "$candidate\$" $name] == 0 || $name eq "${candidate}_reg"} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    fail "eco: [llength $found] registers match [join $rtl_names { or }]"
  }
  return [lindex $found 0]
}

# The timing pin of a database pin
proc sta_pin {iterm} {
  set cell [string map {[ {\[} ] {\]}} [plain_name [[$iterm getInst] getName]]]
  set pin [get_pins -quiet $cell/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    fail "eco: no timing pin for $cell/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [cell_centre [$iterm getInst]] x y
  }
  return [list $x $y]
}

# A spare is free while every signal input sits on its group's tie and its output
# drives nothing
proc spare_is_free {inst} {
  if {![regexp {^(spare_.+_[0-9]+)_[a-z]+[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
      continue
    }
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ${group}_tie* [[$driver getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# The free spare of a master nearest a point, none of those already taken
proc nearest_free_spare {master point taken} {
  set best "NULL"
  set best_distance 0
  foreach inst [spare_insts] {
    if {[[$inst getMaster] getName] ne $master || [$inst getName] in $taken || ![spare_is_free $inst]} {
      continue
    }
    set d [distance [cell_centre $inst] $point]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    fail "eco: no free $master spare"
  }
  return [list $best [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Edits that keep the flags of dont_touch cells and nets: cleared for the edit, set again
# at the end of the ECO
set eco_touched_nets {}
set eco_cut_ties {}
set eco_freed {}

proc touch_net {net} {
  if {[$net getName] ni [lmap item $::eco_touched_nets {$item getName}]} {
    lappend ::eco_touched_nets $net
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::eco_freed $net
  }
}

proc free_inst {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::eco_freed $inst
  }
}

# Takes a spare input off its tie and puts it on a net
proc connect_spare_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie_net [$iterm getNet]
  free_inst $inst
  touch_net $tie_net
  touch_net $net
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_cut_ties [list [$inst getName]/$pin [$tie_net getName] [[[$tie_net getFirstOutput] getInst] getName]]
}

# Moves a load pin from its net to a new net that a spare's output drives
proc drive_from_spare {load_iterm inst pin net_name} {
  set block [ord::get_db_block]
  if {[$block findNet $net_name] ne "NULL"} {
    fail "eco: net $net_name exists"
  }
  set old [$load_iterm getNet]
  touch_net $old
  free_inst $inst
  set net [odb::dbNet_create $block $net_name]
  $load_iterm disconnect
  $load_iterm connect $net
  [$inst findITerm $pin] connect $net
  touch_net $net
  return $net
}

proc restore_flags {} {
  foreach object $::eco_freed {
    $object setDoNotTouch 1
  }
}

# The tree's nets keep their wires and double-spacing rules. With the rules on, the
# router reroutes tree neighbours that nobody touched; with them off, it rewrites every
# tree net with default wires. So each tree net's wire is copied into its global-wire
# slot, the rule comes off for routing, and both go back afterwards.
proc hold_tree_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    if {[$net getWire] eq "NULL" || [$net getGlobalWire] ne "NULL"} {
      fail "eco: tree net [$net getName] has no wire, or a global wire"
    }
    [odb::dbWire_create $net 1] append [$net getWire]
    $net setNonDefaultRule NULL
    lappend held $net $rule
  }
  return $held
}

proc release_tree_nets {held} {
  foreach {net rule} $held {
    set kept [$net getGlobalWire]
    if {$kept eq "NULL"} {
      fail "eco: the kept wire of [$net getName] is gone"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net 0] append $kept
    odb::dbWire_destroy $kept
    $net setNonDefaultRule $rule
  }
}

# Every instance keeps master, place, orientation and status
proc base_layer_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort $state]
}

# The flow's group check, told which spare pins the ECO took off their ties: it must
# report exactly those and nothing else
proc check_spares_after_eco {} {
  with_output_to_variable report {check_spares}
  set expected [lsort [lmap tie $::eco_cut_ties {format "spares: %s is not on its group's tie" [lindex $tie 0]}]]
  set reported {}
  foreach line [split $report "\n"] {
    if {[string match "spares: *" $line] && ![string match "spares: * groups of * cells checked, * faults" $line]} {
      lappend reported $line
    }
  }
  puts $report
  if {[lsort $reported] ne $expected} {
    fail "eco: spare check reports [llength $reported] faults, the ECO expects [llength $expected]"
  }
  puts "eco: spare check reports exactly the [llength $expected] pins that the ECO took off their ties"
}
