# Supply grid of both levels

set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 76.8
set strap_offset 14.4
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0

proc build_grid {offset} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect

  set_voltage_domain -name CORE -power VDD -ground VSS

  # Metal1 and Metal5 both run horizontally in this kit, so a Metal5 strap would tie
  # only the rail under it. The rails are tied by via stacks to vertical TopMetal1
  # straps instead, which are also the supply pins. Every level keeps the same strap
  # pitch, so that the top's straps can lie on the engines'.
  define_pdn_grid -name core -voltage_domains CORE -pins $::strap_layer
  add_pdn_stripe -grid core -layer Metal1 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer $::strap_layer -width $::strap_width -pitch $::strap_pitch \
    -offset $offset -starts_with GROUND -extend_to_boundary
  add_pdn_connect -grid core -layers [list Metal1 $::strap_layer]

  # SRAMs: Metal5 straps cross the macros' Metal4 pins and meet the TopMetal1 straps
  if {[llength $::macro_masters] > 0} {
    define_pdn_grid -name macros -macro -cells $::macro_masters -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid macros -layer Metal5 -width $::macro_strap_width -pitch $::macro_strap_pitch \
      -offset $::macro_strap_offset
    add_pdn_connect -grid macros -layers {Metal4 Metal5}
    add_pdn_connect -grid macros -layers [list Metal5 $::strap_layer]
  }

  pdngen
}
