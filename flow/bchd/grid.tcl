# bchd supply grid

# The straps lie on the engines' own, so their offset comes from the first
# engine's westmost ground strap.
set engine [lindex [insts_of_master $partition] 0]
set strap_x {}
foreach mpin [[[$engine getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq $strap_layer} {
      lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $strap_x] == 0} {
  fail "$partition has no $strap_layer ground pin"
}
set strap_x [ord::dbu_to_microns [expr {[lindex [lsort -integer $strap_x] 0] + [lindex [$engine getLocation] 0]}]]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set offset [expr {fmod($strap_x - $core_x, $strap_pitch)}]
puts [format "grid: straps at an offset of %.2f um, on the engines' straps" $offset]

build_grid $offset

# pdngen stops the straps short of the engines. Each strap that ends under an engine
# is carried on over it to the die edge, on top of the engine's own strap.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set layer [[ord::get_db_tech] findLayer $strap_layer]
set reach [ord::microns_to_dbu 20]
set carried 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      foreach engine [insts_of_master $partition] {
        set outline [$engine getBBox]
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
            [$box yMax] < [$outline yMin] && [$outline yMin] - [$box yMax] < $reach} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMax] [$box xMax] $die_top STRIPE
          incr carried
        }
      }
    }
  }
}
puts "grid: $carried straps carried over the engines"

if {[check_supplies -floorplanning] > 0} {
  fail "supplies not connected"
}
