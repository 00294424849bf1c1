# bchd floorplan

read_verilog $netlist
link_design $design

set engines [insts_of_master $partition]
set banks [insts_of_master RM_IHPSG13_2P_512x32_c2_bm_bist]
set rings [insts_of_master RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $engines] != 4 || [llength $banks] != 4 || [llength $rings] != 1} {
  fail "expected 4 engines, 4 reorder banks and 1 ring, found [llength $engines], [llength $banks] and [llength $rings]"
}
lassign [master_size $partition] engine_width engine_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] ring_width ring_height
lassign $core_margin margin_x margin_y
set row_height 3.78
set site_width 0.48

# Outline: the engine row sets the width and the aspect ratio the height. The engine
# pitch is a whole number of strap pitches, so the straps here run over the engines'.
lassign $channel_range channel_min channel_max
set straps [expr {int(ceil(($engine_width + $channel_min) / $strap_pitch - 1e-9))}]
set engine_pitch [expr {$straps * $strap_pitch}]
set channel [expr {$engine_pitch - $engine_width}]
if {$channel > $channel_max + 1e-6} {
  fail [format "engine width %.2f um leaves a channel of %.2f um at a pitch of %d straps" $engine_width $channel $straps]
}
set core_width [expr {4 * $engine_width + 3 * $channel}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [snap [expr {$die_width / $top_aspect - 2 * $margin_y}] $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set cell_area [std_cell_area]
set macro_area [expr {4 * $bank_width * $bank_height + $ring_width * $ring_height}]
set free_area [expr {$core_width * $core_height - 4 * $engine_width * $engine_height}]
puts [format "outline: engines %.2f x %.2f um, channel %.2f um, engine pitch %d straps (%.2f um)" \
  $engine_width $engine_height $channel $straps $engine_pitch]
puts [format "outline: cells %.0f um2, macros %.0f um2, core outside the engines %.0f um2, utilization %.3f" \
  $cell_area $macro_area $free_area [expr {($cell_area + $macro_area) / $free_area}]]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_cell_tracks

# Engines in a row along the north, pins facing south
set engine_y [expr {$margin_y + [snap [expr {$core_height - $engine_height}] $row_height]}]
set index 0
foreach engine $engines {
  place_fixed $engine [expr {$margin_x + $index * $engine_pitch}] $engine_y R0
  set_halo $engine $macro_halo
  incr index
}

# Ring and reorder banks in a row along the south, mirrored so their pins face north.
# Ingress pins sit west of the ring, egress pins in the gap between banks 1 and 2.
set ring_x [expr {$margin_x + [snap_up $ingress_gap $site_width]}]
set bank_x(0) [expr {$ring_x + [snap_up [expr {$ring_width + $macro_spacing}] $site_width]}]
set bank_x(1) [expr {$bank_x(0) + [snap_up [expr {$bank_width + $macro_spacing}] $site_width]}]
set bank_x(3) [expr {$margin_x + [snap [expr {$core_width - $bank_width}] $site_width]}]
set bank_x(2) [expr {$bank_x(3) - [snap_up [expr {$bank_width + $macro_spacing}] $site_width]}]
set egress_x0 [expr {$bank_x(1) + $bank_width}]
set egress_x1 $bank_x(2)
if {$egress_x1 - $egress_x0 < $egress_gap_min} {
  fail [format "egress gap of %.2f um is below %.2f um" [expr {$egress_x1 - $egress_x0}] $egress_gap_min]
}
place_fixed [lindex $rings 0] $ring_x $margin_y MX
foreach index {0 1 2 3} {
  place_fixed [lindex $banks $index] $bank_x($index) $margin_y MX
}
foreach macro [concat $rings $banks] {
  set_halo $macro $macro_halo
}
set channel_y0 [expr {$margin_y + $bank_height + $macro_halo}]
set channel_y1 [expr {$engine_y - $macro_halo}]
if {$channel_y1 - $channel_y0 < $logic_channel_min} {
  fail [format "logic channel of %.2f um is below %.2f um" [expr {$channel_y1 - $channel_y0}] $logic_channel_min]
}
puts [format "macros: ring at x %.2f, banks at x %.2f %.2f %.2f %.2f, egress gap %.2f um, logic channel %.2f um" \
  $ring_x $bank_x(0) $bank_x(1) $bank_x(2) $bank_x(3) [expr {$egress_x1 - $egress_x0}] [expr {$channel_y1 - $channel_y0}]]

# Pins
set pin_groups [read_pin_order $pin_order]
check_pin_order $pin_groups
set pin_margin [expr {$macro_halo + 5}]
place_pin_groups $pin_groups {ingress} [expr {$margin_x + $pin_margin}] [expr {$ring_x - $pin_margin}]
place_pin_groups $pin_groups {clock egress} [expr {$egress_x0 + $pin_margin}] [expr {$egress_x1 - $pin_margin}]
place_pin_groups $pin_groups {registers test} [expr {$channel_y0 + 5}] [expr {$channel_y1 - 5}]
check_pins_placed

# Reset unit at the west end of the channel, beside the AXI4-Lite pins. The core
# synchronizer's output closes the ready registers there, and without the fence the
# placer pulled it away from its first stage towards them, and repair buffered the
# wire between the two stages.
set reset_members {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $reset_unit [$inst getName]]} {
    lappend reset_members $inst
  }
}
if {[llength $reset_members] == 0} {
  fail "no instance matches $reset_unit"
}
set region [odb::dbRegion_create [ord::get_db_block] reset_unit]
odb::dbBox_create $region [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $channel_y0] \
  [ord::microns_to_dbu [expr {$margin_x + $reset_fence_width}]] [ord::microns_to_dbu $channel_y1]
set group [odb::dbGroup_create $region reset_unit]
foreach inst $reset_members {
  $group addInst $inst
}
puts [format "fence: %d instances of %s at the west end, %.0f um wide" [llength $reset_members] $reset_unit $reset_fence_width]

# Rows, cut under the engines, the macros and their halos. The channels between the
# engines are left without rows, since a rail there would meet no strap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_max

# A tie cell for each constant pin, since one cell drove 223 pins of a bank
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
