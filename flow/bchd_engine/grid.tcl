# bchd_engine supply grid

build_grid $strap_offset
if {[check_supplies -floorplanning] > 0} {
  fail "supplies not connected"
}
