# Scan chains, stitched by location after global placement
#
# Each clock gets its own chains (scan_chain_clocks maps a chain to its clock), so no
# chain mixes domains and none needs a lockup latch. Flops are ordered along stripes
# that cut across the core's longer side, in a serpentine from the end nearest the scan
# pins, and the order is cut into chains of equal length. A synchronizer's first stage
# goes straight ahead of its second, so that no chain ends on it and its output feeds
# only the second stage.

set block [ord::get_db_block]
set stripe [ord::microns_to_dbu 20.0]

# Scan flops by clock
set by_clock [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
  if {[llength $clocks] != 1} {
    fail "[$inst getName] is clocked by '$clocks', not by one clock"
  }
  if {[string match $sync_first_stage [string map {\\ ""} [$inst getName]]]} {
    dict set first_stages [$inst getName] $inst
  } else {
    dict lappend by_clock [lindex $clocks 0] $inst
  }
}

# Second stage of a synchronizer: the flop whose D is the first stage's Q
set ahead_of [dict create]
dict for {name inst} $first_stages {
  set found ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set found [[$iterm getInst] getName]
    }
  }
  if {$found eq ""} {
    fail "synchronizer stage $name drives no scan flop's D"
  }
  dict set ahead_of $found $inst
}

# Serpentine order along stripes
set core [$block getCoreArea]
set across_x [expr {[$core dx] >= [$core dy]}]
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  if {$::across_x} {
    set band [expr {($x - [$::core xMin]) / $::stripe}]
    set along [expr {$band % 2 ? -$y : $y}]
  } else {
    set band [expr {($y - [$::core yMin]) / $::stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
  }
  return [list $band $along]
}

proc remove_orphan_tie {inst} {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc scan_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return [$bterm getNet]
}

# Scan enable on every scan flop
set enable [scan_net scan_en]
set stitched 0
dict for {clock insts} $by_clock {
  foreach inst $insts {
    [$inst findITerm SCE] connect $enable
  }
}
dict for {name inst} $first_stages {
  [$inst findITerm SCE] connect $enable
}

# Chains
foreach {clock chains} $scan_chain_clocks {
  if {![dict exists $by_clock $clock]} {
    fail "no scan flops on clock $clock"
  }
  set keyed [lmap inst [dict get $by_clock $clock] {list {*}[serpentine_key $inst] $inst}]
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    if {[dict exists $ahead_of [$inst getName]]} {
      lappend ordered [dict get $ahead_of [$inst getName]]
    }
    lappend ordered $inst
  }
  dict unset by_clock $clock

  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set members [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set previous [scan_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[incr stitched]"]
        $q connect $previous
      }
    }

    # The port's buffer, fed by a tie cell after synthesis, now takes the chain's last flop
    set last [lindex $members end]
    if {[string match $sync_first_stage [string map {\\ ""} [$last getName]]]} {
      fail "chain $chain ends on a synchronizer's first stage"
    }
    set out [scan_net "scan_out\[$chain\]"]
    set buffer ""
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          set buffer $driver
        } else {
          $iterm disconnect
          remove_orphan_tie $driver
        }
      }
    }
    if {$buffer eq ""} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $out
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        remove_orphan_tie [$iterm getInst]
      }
    }
    puts "scan: chain $chain on $clock, [llength $members] flops"
  }
}
if {[dict size $by_clock] > 0} {
  fail "scan flops on clocks without a chain: [dict keys $by_clock]"
}
