# Cells and window of an ECO picture: the used spares, the cells on the touched nets, and
# a window round them, all in um

read_db $::env(ODB)
set block [ord::get_db_block]

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $names] == 0} {
    puts stderr "no names in $path"
    exit 1
  }
  return $names
}

proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set marks [open $::env(OUT) w]
set used [read_names $::env(USED)]
set window {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "no instance $name"
    exit 1
  }
  set box [box_um [$inst getBBox]]
  puts $marks "spare $name $box"
  lappend window $box
}

# Cells on the touched nets within 200 um of the spares: the registers and the logic that
# drives them. The other spares on a tie net are left out.
foreach net_name [read_names $::env(NETS)] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts stderr "no net $net_name"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    lassign [lindex $window 0] x0 y0
    if {abs([lindex $box 0] - $x0) > 200 || abs([lindex $box 1] - $y0) > 200} {
      continue
    }
    puts $marks "cell [$inst getName] $box"
    lappend window $box
  }
}
close $marks

set margin 8.0
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 0}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 1}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 2}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 3}]] + $margin}]
set handle [open $::env(WINDOW) w]
puts $handle "$x0 $y0 $x1 $y1"
close $handle
