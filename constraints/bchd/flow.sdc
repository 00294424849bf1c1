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

# scan_en is 0 in functional use and switches only in scan test, where shift.sdc times it against its 10 ns pin
# budget at the 40 ns shift period. Place and route sees the functional clocks alone, so here scan_en counts from the
# clock edge instead of the 3.9 ns pin budget, and repair builds its tree for the scan paths without chasing a budget
# that never applies. func.sdc holds scan_en at 0 and keeps the pin budget.
#
# scan_en also crosses the die to the far engine, 3.5 mm away, and then fans out inside it, which takes more than one
# functional cycle. The flow gives it four cycles of clk (34.8 ns), looser than shift mode's 30 ns after the budget,
# so the sign-off run of shift mode is the bound. The registers on axi_clk sit beside the pin and keep one axi_clk
# cycle.
if {![info exists scan_en_held]} {
    set_input_delay {*}$core -max 0.0 [get_ports scan_en]
    set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks clk]
}
