# Clock tree, shared by both levels and run from each level's own clock script

# Trial overrides are applied again, since the level's clock settings came after them
if {[info exists ::env(FLOW_OVERRIDES)]} {
  eval $::env(FLOW_OVERRIDES)
}

read_sdc $sdc
source [platform_file "" setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

set block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrival at the registers of one clock, or of all
proc register_arrivals {{clock ""}} {
  set arrivals {}
  foreach cell [flops] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} {
      continue
    }
    if {$clock ne "" && $clock ni [lmap c [get_property $pin clocks] {get_full_name $c}]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc report_arrivals {clock when} {
  set arrivals [register_arrivals $clock]
  puts [format "clock: %s registers from %.3f to %.3f ns, mean %.3f ns %s" $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] $when]
}

# Arrival spread of each top-level unit, to see which branch of the tree is off
proc report_arrivals_by_unit {} {
  set by_unit [dict create]
  foreach cell [flops] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      dict lappend by_unit [lindex [split [get_full_name $cell] /] 0] [get_property $pin arrival_max_rise]
    }
  }
  dict for {unit values} $by_unit {
    if {[llength $values] > 1} {
      puts [format "clock: %-24s %5d registers from %.3f to %.3f ns, mean %.3f ns" $unit [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }
  }
}

proc new_buffer {master name location} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}[lmap value $location {expr {int($value)}}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

# A buffer in front of the given loads of their net, to delay them
proc delay_loads {iterms master name} {
  set net [[lindex $iterms 0] getNet]
  set buffer [new_buffer $master $name [[[lindex $iterms 0] getInst] getLocation]]
  set delayed [[$buffer findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $net
  return $buffer
}

# Buffers that the tree builder put below a net, down to the registers and clock gates
proc tree_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]] ||
            [regexp {^clkbuf_(macro|trunk)_} [$inst getName]]} {
          continue
        }
        # Root delay buffers are passed through, never fed from
        if {![string match clkbuf_pad_* [$inst getName]]} {
          lappend found $inst
        }
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set nets $next
  }
  return $found
}

# Buffers every trunk_step from the net's port, up to the pin's row and then along it
proc build_trunk {net pin_x pin_y name} {
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x0 y0
  set y1 [expr {$pin_y - [ord::microns_to_dbu 20.0]}]
  set length [expr {abs($y1 - $y0) + abs($pin_x - $x0)}]
  set count [expr {max(1, int(ceil($length / double([ord::microns_to_dbu $::trunk_step]))))}]
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$k * $length / $count}]
    if {$along <= abs($y1 - $y0)} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set rest [expr {$along - abs($y1 - $y0)}]
      set location [list [expr {$x0 + ($pin_x > $x0 ? $rest : -$rest)}] $y1]
    }
    set buffer [new_buffer $::trunk_buffer "${name}_$k" $location]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm X] getNet]
  }
  return $net
}

# Buffers go in front of a macro's own buffer while it is early
proc pad_macro {buffer probe latency target} {
  set padded 0
  while {$target - [get_property $probe arrival_max_rise] - $latency > $::pad_step / 2 && $padded < 20} {
    delay_loads [list [$buffer findITerm A]] $::pad_buffer "clkbuf_pad_[incr ::pad]"
    incr padded
    estimate_parasitics -placement
  }
  return $padded
}

# The tree builder keeps leaves to the cluster size but let some inner buffers drive 16.
# Such a buffer is copied, each copy fed like it and driving at most the limit, nearest
# loads together, so the level and its delay stay.
proc limit_clock_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $limit} {
      continue
    }
    set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]
    set loads [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 1} {$group < $groups} {incr group} {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$group"]
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$group"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm X] connect $copy_net
      foreach iterm [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
  }
  puts "clock: $copies buffers copied to keep fanout at $limit"
}

# The tree builder gives macros a tree of their own, which reached the SRAMs 0.8 ns
# after the flops. Their clock pins, and the partitions', are taken off before the tree
# is built and hung on it afterwards at the arrival they need.
set detached [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
      continue
    }
    dict lappend detached [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [dict size $detached] macros and partitions taken off the tree"

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance -dont_use_dummy_load
set_propagated_clock [all_clocks]
limit_clock_fanout $clock_fanout_limit
estimate_parasitics -placement
report_arrivals_by_unit
report_arrivals $main_clock "after the tree"

# Each macro and partition gets a buffer of its own beside its clock pins
set pad 0
set index 0
set hooked [dict create]
dict for {inst_name pins} $detached {
  set inst [$block findInst $inst_name]
  set master_name [[$inst getMaster] getName]
  lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found pin_x pin_y
  set site [ord::microns_to_dbu 2.0]
  set buffer [new_buffer $macro_buffer "clkbuf_macro_[incr index]" [list [expr {$pin_x - $site}] [expr {$pin_y - $site}]]]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect [[$buffer findITerm X] getNet]
  }
  set latency [expr {[dict exists $macro_clock_latency $master_name] ? [dict get $macro_clock_latency $master_name] : 0.0}]
  dict set hooked $inst_name [list $buffer [get_pins $inst_name/[lindex $pins 0 0]] $latency [lindex $pins 0 1] $pin_x $pin_y]
}

# A partition needs its clock well before the top's registers, by its own registers'
# mean arrival, earlier than any tree net near it offers. A buffered trunk runs to it
# from the clock pin, and if one still arrives late, the whole tree is delayed at its
# root until none does.
set latest 0.0
dict for {inst_name item} $hooked {
  lassign $item buffer probe latency original pin_x pin_y
  if {[dict exists $macro_clock_latency [[[$block findInst $inst_name] getMaster] getName]]} {
    [$buffer findITerm A] connect [build_trunk [$block findNet $original] $pin_x $pin_y "clkbuf_trunk_$inst_name"]
  }
}
estimate_parasitics -placement
dict for {inst_name item} $hooked {
  lassign $item buffer probe latency
  if {[[$buffer findITerm A] getNet] ne "NULL"} {
    set latest [expr {max($latest, [get_property $probe arrival_max_rise] + $latency)}]
  }
}
set target [mean [register_arrivals $main_clock]]
set main_port [$block findBTerm [get_full_name [get_property [get_clocks $main_clock] sources]]]
set root_loads {}
foreach iterm [[$main_port getNet] getITerms] {
  if {[$iterm isInputSignal] && ![string match clkbuf_trunk_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
set delayed 0
while {$latest - $target > $pad_step / 2} {
  set root_buffer [delay_loads $root_loads $pad_buffer "clkbuf_pad_[incr pad]"]
  set root_loads [list [$root_buffer findITerm A]]
  incr delayed
  estimate_parasitics -placement
  set target [mean [register_arrivals $main_clock]]
  if {$delayed > 30} {
    fail "the tree's root is still $latest - $target ns early after 30 buffers"
  }
}
puts [format "clock: partitions' registers at %.3f ns at the latest, root delayed by %d buffers" $latest $delayed]
report_arrivals $main_clock "after the root delay"

# Clocks that are timed against the main one get its insertion delay: buffers go in
# at the root until their registers' mean arrival meets the main clock's
foreach clock $balanced_clocks {
  set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  set root_loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set count 0
  while {$target - [mean [register_arrivals $clock]] > $pad_step / 2} {
    set root_buffer [delay_loads $root_loads $pad_buffer "clkbuf_pad_[incr pad]"]
    set root_loads [list [$root_buffer findITerm A]]
    estimate_parasitics -placement
    if {[incr count] > 60} {
      fail "$clock is still early after 60 buffers"
    }
  }
  report_arrivals $clock "after $count root buffers"
}

# Each SRAM's buffer is fed from the tree net whose arrival, with the buffer, is nearest
# the registers' mean among nets near it with room for one more load; of the best few,
# each is tried and timed. The reach doubles until some net has room.
dict for {inst_name item} $hooked {
  lassign $item buffer probe latency original pin_x pin_y
  if {[[$buffer findITerm A] getNet] ne "NULL"} {
    continue
  }
  set reach $macro_clock_reach
  set candidates {}
  while {[llength $candidates] == 0 && $reach <= 8 * $macro_clock_reach} {
    foreach tree_buffer [tree_buffers [$block findNet $original]] {
      set tree_net [[$tree_buffer findITerm X] getNet]
      if {[llength [$tree_net getITerms]] > $clock_fanout_limit} {
        continue
      }
      lassign [$tree_buffer getLocation] x y
      if {[ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $reach} {
        continue
      }
      set arrival [get_property [get_pins [$tree_buffer getName]/X] arrival_max_rise]
      lappend candidates [list [expr {abs($arrival + $macro_buffer_delay + $latency - $target)}] $tree_net]
    }
    set reach [expr {2 * $reach}]
  }
  if {[llength $candidates] == 0} {
    fail "no tree net of $original has room for $inst_name"
  }
  set best ""
  set best_cost 1e9
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    [$buffer findITerm A] connect [lindex $candidate 1]
    estimate_parasitics -placement
    # An early net can be padded with buffers, a late one cannot be mended
    set miss [expr {[get_property $probe arrival_max_rise] + $latency - $target}]
    set cost [expr {$miss > 0 ? 4 * $miss : -$miss}]
    if {$cost < $best_cost} {
      set best [lindex $candidate 1]
      set best_cost $cost
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
}

# Early macros and partitions are padded up to the registers' mean
dict for {inst_name item} $hooked {
  lassign $item buffer probe latency
  set padded [pad_macro $buffer $probe $latency $target]
  puts [format "clock: %s fed from %s with %d more buffers (latency %.3f ns, miss %.3f ns)" $inst_name \
    [[[[[$buffer findITerm A] getNet] getFirstOutput] getInst] getName] $padded $latency \
    [expr {[get_property $probe arrival_max_rise] + $latency - $target}]]
}
global_connect
estimate_parasitics -placement

repair_clock_nets
limit_clock_fanout $clock_fanout_limit
join_regions
detailed_placement
global_connect

estimate_parasitics -placement
foreach clock [concat $main_clock $balanced_clocks] {
  report_arrivals $clock "after the macros"
}
report_arrivals_by_unit
dict for {inst_name item} $hooked {
  lassign $item buffer probe latency
  puts [format "clock: %s at %.3f ns, its registers at %.3f ns" [get_full_name $probe] \
    [get_property $probe arrival_max_rise] [expr {[get_property $probe arrival_max_rise] + $latency}]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
if {[check_cells] > 0} {
  fail "placement not legal after the clock tree"
}
