# Scan flop swap

set_dft_config -max_chains [expr {$scan_chains - $scan_chains_inside}] -clock_mixing no_mix
report_dft_config
set flops_before [llength [flops]]

# scan_replace crashes on this kit once the grid is built, so it runs ahead of the
# grid. The chains are stitched after placement.
scan_replace

set plain [plain_flops]
puts "scan: $flops_before flops, [llength $plain] without scan after the swap"
if {[llength $plain] > 0} {
  fail "flops without scan: [lrange [lmap cell $plain {get_full_name $cell}] 0 9]"
}
