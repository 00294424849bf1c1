# Gate checks: each prints what it found and returns its number of faults

# Constraints
proc read_sdc_checked {sdc} {
  if {![file exists $sdc]} {
    fail "missing constraints $sdc"
  }
  tee -variable report [list read_sdc $sdc]
  set faults [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]} $report]
  puts "constraints: $faults warnings reading $sdc"
  return $faults
}

proc check_constrained {} {
  # The scan inputs of swapped flops float until the chains are stitched, and a
  # partition has no timing view before its own timing model is written. Endpoints
  # of either kind are set aside and counted.
  set unstitched [dict create]
  foreach cell [flops] {
    set inst [sta::sta_to_db_inst $cell]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        dict set unstitched [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }

  tee -quiet -variable report {check_setup -verbose}
  set endpoints [dict create]
  set others {}
  set category ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> category]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $category]} {
      dict set endpoints $name 1
    } else {
      lappend others $category $name
    }
  }

  set faults 0
  set set_aside [dict create unstitched 0 partition 0]
  foreach name [dict keys $endpoints] {
    if {[dict exists $unstitched $name]} {
      dict incr set_aside unstitched
    } elseif {[fed_by_partition $name]} {
      dict incr set_aside partition
    } elseif {![has_constrained_path -to $name]} {
      if {$faults < 20} {
        puts "setup: unconstrained endpoint $name"
      }
      incr faults
    }
  }

  # A port without a delay is fine where an exception such as a set_max_delay bounds its paths
  foreach {category name} $others {
    if {[string match "*input ports missing*" $category] && [has_constrained_path -from $name]} {
      continue
    }
    if {[string match "*output ports missing*" $category] && [has_constrained_path -to $name]} {
      continue
    }
    if {$faults < 20} {
      puts "setup: $category $name"
    }
    incr faults
  }
  puts "setup: $faults faults, set aside [dict get $set_aside unstitched] unstitched scan inputs\
    and [dict get $set_aside partition] endpoints fed only by partitions"
  return $faults
}

proc has_constrained_path {direction name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  return [expr {[llength [find_timing_paths $direction $pin]] > 0}]
}

proc fed_by_partition {name} {
  if {![info exists ::partition]} {
    return 0
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq "" || [get_property $cell ref_name] ne $::partition} {
      return 0
    }
  }
  return 1
}

# Macros: placed and fixed, inside the core, on the row and site grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name: status [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name: outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      puts "macro $name: off the site and row grid"
      incr faults
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
          [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        puts "macro [$a getName]: overlaps [$b getName]"
        incr faults
      }
    }
  }
  puts "macros: [llength $macros] placed, $faults faults"
  return $faults
}

# Supplies
proc check_supplies {args} {
  set faults 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      puts "supply $net: $message"
      incr faults
    } else {
      puts "supply $net: connected"
    }
  }
  return $faults
}

# Cells
proc check_cells {} {
  if {[catch {check_placement -verbose} message]} {
    puts "placement: $message"
    return 1
  }
  puts "placement: legal"
  return 0
}
