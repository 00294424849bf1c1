# Abstract of a placed level, for the level above

read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The bloat covers TopMetal1 too, where the only shapes are the supply straps, which
# are pins. That obstruction would keep the top's straps off the engine, so it goes.
set handle [open $::env(LEF)]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  puts stderr "FAILED: no obstructions in $::env(LEF)"
  exit 1
}
set obstructions [regsub {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^\n]*\n)+} [string range $text $start end] "\n"]
set text [string range $text 0 [expr {$start - 1}]]$obstructions
set handle [open $::env(LEF) w]
puts -nonewline $handle $text
close $handle
