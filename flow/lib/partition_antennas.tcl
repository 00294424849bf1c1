# Antenna diodes at the partitions' edges
#
# The partition's abstract carries no antenna figures, so check_antennas cannot see a
# long top-level wire that ends on a gate inside it, or one that a gate of the top
# collects from its output pin. A diode goes beside each partition input and beside
# each top-level gate that a partition drives.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set offset [ord::microns_to_dbu 3.0]
set count 0

proc place_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master "partition_diode_[incr ::count]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach inst [insts_of_master $partition] {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the partition's edge
      lassign [$iterm getAvgXY] found x y
      if {$y <= [$outline yMin] + $offset} {
        set y [expr {[$outline yMin] - $offset}]
      } elseif {$y >= [$outline yMax] - $offset} {
        set y [expr {[$outline yMax] + $offset}]
      }
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$sink getInst] getLocation] x y
        place_diode $net $x $y
      }
    }
  }
}
puts "route: $count diodes at the partitions' edges"
global_connect
join_regions
detailed_placement
