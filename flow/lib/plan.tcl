# Floorplan figures that tie the two levels together

# Channels between the engines at the top
set channel_range {10.0 40.0}

# The top's outline, and the band it keeps under the engines for its logic channel and
# macro row. The band was first estimated at 410 um; 408 um keeps the engine pitch at 13
# straps for the engine's synthesized area after r07, where 410 um took it to 14 straps
# and the top's die from 6.4 to 7.3 mm2. The routed top of r05 had a 412 um band.
set top_aspect 2.5
set top_band 408.0

# Pin order files. "group NAME SIDE" opens a group, and the ports after it follow the
# edge west to east or south to north. A bus written name[a:b] runs from bit a to b.
proc read_pin_order {path} {
  if {![file readable $path]} {
    fail "cannot read the pin order $path"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle

  set groups {}
  set seen [dict create]
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} {
      continue
    }
    if {[lindex $words 0] eq "group"} {
      lassign $words -> name side
      if {[llength $words] != 3 || $side ni {south west north east}} {
        fail "$path:$number: expected group NAME SIDE"
      }
      if {$name in [lmap group $groups {lindex $group 0}]} {
        fail "$path:$number: group $name given twice"
      }
      lappend groups [list $name $side {}]
      continue
    }
    if {[llength $groups] == 0} {
      fail "$path:$number: port before the first group"
    }
    set ports [lindex $groups end 2]
    foreach word $words {
      if {[regexp {^([^][]+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend names "$base\[$bit\]"
        }
      } elseif {[regexp {^[^][]+(\[\d+\])?$} $word]} {
        set names [list $word]
      } else {
        fail "$path:$number: cannot read $word"
      }
      foreach port $names {
        if {[dict exists $seen $port]} {
          fail "$path:$number: $port is also in group [dict get $seen $port]"
        }
        dict set seen $port [lindex $groups end 0]
        lappend ports $port
      }
    }
    lset groups end 2 $ports
  }
  if {[llength $groups] == 0} {
    fail "no group in the pin order $path"
  }
  return $groups
}

# Side and ports of one or more groups that share an edge, in file order
proc pin_group_ports {groups names} {
  set side ""
  set ports {}
  foreach name $names {
    set index [lsearch -exact -index 0 $groups $name]
    if {$index < 0} {
      fail "no pin group $name"
    }
    lassign [lindex $groups $index] -> group_side group_ports
    if {$side ne "" && $group_side ne $side} {
      fail "pin groups $names are on more than one edge"
    }
    set side $group_side
    set ports [concat $ports $group_ports]
  }
  return [list $side $ports]
}

# Ports of the design missing from the file, and names in the file that are no port
proc pin_order_mismatch {groups ports} {
  set listed [concat {*}[lmap group $groups {lindex $group 2}]]
  set missing {}
  foreach port $ports {
    if {$port ni $listed} {
      lappend missing $port
    }
  }
  set extra {}
  foreach port $listed {
    if {$port ni $ports} {
      lappend extra $port
    }
  }
  return [list $missing $extra]
}

proc check_pin_order {groups} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  lassign [pin_order_mismatch $groups $ports] missing extra
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    fail "pin order and design differ, not in the file: [lrange $missing 0 9], not ports: [lrange $extra 0 9]"
  }
}

proc place_pin_groups {groups names from to} {
  lassign [pin_group_ports $groups $names] side ports
  place_pin_row $ports $side $from $to
}
