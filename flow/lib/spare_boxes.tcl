# Outline of each spare group in um, one line a group, for the layout picture

read_db $::env(ODB)
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(spare_.+_[0-9]+)_[a-z]+[0-9]+$} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $groups] == 0} {
  puts stderr "no spare groups in $::env(ODB)"
  exit 1
}
set handle [open $::env(OUT) w]
dict for {group box} $groups {
  puts $handle "$group [lmap value $box {ord::dbu_to_microns $value}]"
}
close $handle
