# bchd_engine floorplan

read_verilog $netlist
link_design $design

# Outline
set banks [insts_of_master [lindex $macro_masters 0]]
if {[llength $banks] != 2} {
  fail "expected two [lindex $macro_masters 0] banks, found [llength $banks]"
}
lassign [master_size [lindex $macro_masters 0]] bank_width bank_height
set synthesized_area [std_cell_area]
set scan_area [scan_area_increase]
set cell_area [expr {$synthesized_area + $scan_area}]
set macro_area [expr {2 * $bank_width * $bank_height}]
puts [format "outline: synthesized cells %.0f um2, scan swap adds %.0f um2" $synthesized_area $scan_area]
lassign $core_margin margin_x margin_y
set row_height 3.78
set site_width 0.48

# The width starts from the bank, its halo and the logic column. The engine pitch at
# the top must be a whole number of strap pitches with a channel in its range, and
# the top's outline must keep its band under the engines, so the width grows until
# both hold. The height then gives the utilization.
lassign $channel_range channel_min channel_max
set die_min [expr {[snap_up [expr {$west_channel + $bank_width + $macro_halo + $column_width}] $site_width] + 2 * $margin_x}]
set straps [expr {int(ceil(($die_min + $channel_min) / $strap_pitch - 1e-9))}]
set fits 0
while {!$fits} {
  set pitch [expr {$straps * $strap_pitch}]
  for {set die_width [snap_up [expr {$pitch - $channel_max}] $site_width]} \
      {$die_width <= $pitch - $channel_min + 1e-6} {set die_width [expr {$die_width + $site_width}]} {
    set channel [expr {$pitch - $die_width}]
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [snap_up [expr {($cell_area + $macro_area) / ($utilization * $core_width)}] $row_height]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set top_width [expr {4 * $die_width + 3 * $channel + 2 * $margin_x}]
    set top_height [snap [expr {$top_width / $top_aspect - 2 * $margin_y}] $row_height]
    if {$die_width >= $die_min && $top_height - $die_height >= $top_band} {
      set fits 1
      break
    }
  }
  if {!$fits} {
    incr straps
  }
}
set stack_height [expr {2 * $bank_height + $band_height + $macro_halo + $south_min}]
if {$core_height < $stack_height} {
  puts "outline: height $core_height um raised to the bank stack's $stack_height um"
  set core_height [snap_up $stack_height $row_height]
}
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, utilization %.2f" $cell_area $macro_area $utilization]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, column %.2f um" \
  $core_width $core_height $die_width $die_height [expr {$core_width - $west_channel - $bank_width - $macro_halo}]]
puts [format "outline: engine pitch at the top %d straps (%.2f um), channel %.2f um, top %.2f um wide, band %.2f um" \
  $straps $pitch $channel $top_width [expr {$top_height - $die_height}]]
puts [format "outline: utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_tracks

# Banks, face to face at the north end: bank 0 at the edge with its pins down,
# bank 1 mirrored below it with its pins up, so both ports meet in one band. A
# channel west of the banks gives nets from the band a way south besides the column.
set bank0_y [expr {$margin_y + [snap [expr {$core_height - $bank_height}] $row_height]}]
set bank1_y [expr {$margin_y + [snap [expr {$bank0_y - $margin_y - $band_height - $bank_height}] $row_height]}]
set bank_x [expr {$margin_x + [snap $west_channel $site_width]}]
place_fixed [lindex $banks 0] $bank_x $bank0_y R0
place_fixed [lindex $banks 1] $bank_x $bank1_y MX
foreach bank $banks {
  set_halo $bank $macro_halo
}
puts [format "banks: %s at y %.2f (R0), %s at y %.2f (MX), band %.2f um" \
  [[lindex $banks 0] getName] $bank0_y [[lindex $banks 1] getName] $bank1_y \
  [expr {$bank0_y - $bank1_y - $bank_height}]]

# Syndrome and Chien units are fenced into the south end, out of the band and the
# column. The placer keeps every other cell out of a fence, so the fence takes only
# the height that these units need at the given density.
set south_top [expr {$bank1_y - $macro_halo}]
lassign [fence_members $xor_units] members member_area
if {[llength $members] == 0} {
  puts "fence: no instance matches $xor_units, no fence made"
} else {
  set fence_height [snap_up [expr {$member_area / ($xor_density * $core_width)}] $row_height]
  set fence_top [expr {$margin_y + $fence_height}]
  if {$fence_top > $south_top} {
    fail [format "fence of %.0f um2 at density %.2f does not fit below y %.2f" $member_area $xor_density $south_top]
  }
  make_fence xor_units $members [list $margin_x $margin_y [expr {$margin_x + $core_width}] $fence_top]
  puts [format "fence: %d instances of %s, %.0f um2, below y %.2f (south region ends at %.2f)" \
    [llength $members] $xor_units $member_area $fence_top $south_top]
}

# Pins
set pin_groups [read_pin_order $pin_order]
check_pin_order $pin_groups
foreach row $pin_rows {
  lassign $row from to names
  place_pin_groups $pin_groups $names [expr {$margin_x + $from * $core_width}] [expr {$margin_x + $to * $core_width}]
}
check_pins_placed

# Rows, cut under the banks and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 40.0

# A tie cell for each constant pin, since one cell drove 223 pins of a bank
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# The banks' port logic is fenced into the band between the banks, from the core's west
# edge to the banks' east halo: every cell of the bank unit between a bank pin and the
# first register, tie cells included. A register that takes a bank's read data, left to
# the placer, landed 240 um south of bank 1 and missed setup by 1.4 ns (the bank's
# clock-to-output is 6.9 ns of the 8.7 ns period at the slow corner). The fence is made
# after the ties, since ties kept out of it sat east of the band, and their 200 nets
# along it overflowed the global route.
lassign [bank_port_cells $banks $band_prefix] members member_area
set band_box [list $margin_x [expr {$bank1_y + $bank_height}] \
  [expr {$bank_x + $bank_width + $macro_halo}] $bank0_y]
lassign $band_box x0 y0 x1 y1
set band_free [expr {($x1 - $x0) * ($y1 - $y0 - 2 * $macro_halo)}]
if {[llength $members] == 0} {
  fail "no cell of $band_prefix meets a bank pin"
}
if {$member_area > $band_density * $band_free} {
  fail [format "band fence: %.0f um2 exceed %.2f of the band's %.0f um2" $member_area $band_density $band_free]
}
make_fence bank_ports $members $band_box
puts [format "fence: %d cells at the banks' pins, %.0f um2, in the band (%.2f %.2f %.2f %.2f), %.2f of its free area" \
  [llength $members] $member_area $x0 $y0 $x1 $y1 [expr {$member_area / $band_free}]]
