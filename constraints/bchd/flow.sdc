# BCHD top level, functional clocks and budgets for place and route

# test_mode only selects the reset bypass and opens the clock gates. Its paths through the reset logic exist in shift
# mode alone, with a 10 ns budget, so it is held at 0 here to keep repair from chasing them against functional budgets.
set_case_analysis 0 [get_ports test_mode]

set clk_period 8.695
set axi_clk_period 17.39
set ingress_ns 3.9
set egress_ns 4.35
set axi_ns 7.0
set test_ns 3.9

source [file join [file dirname [info script]] bchd.sdc]

# scan_en switches only in shift mode, which gives it 30 ns. The flow times it from the clock edge within one functional
# cycle instead of the 3.5 ns pin budget, so repair builds its tree for the shift paths without chasing a budget that
# never applies. func.sdc holds scan_en at 0 and keeps the pin budget.
#
# scan_en also crosses the die to the far engine, 3.5 mm away, and then fans out inside it, which takes more than one
# functional cycle. A shift cycle is 40 ns, more than four functional cycles, so the flow gives it four on clk; shift
# mode times it at its own period. The registers on axi_clk sit beside the pin and keep one axi_clk cycle.
if {![info exists scan_en_held]} {
    set_input_delay {*}$core -max 0.0 [get_ports scan_en]
    set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks clk]
}
