# BCHD decoder engine, functional clock and budgets for place and route

# test_mode only selects the reset bypass and opens the clock gates. Its paths through the reset logic exist in shift
# mode alone, with a 10 ns budget, so it is held at 0 here to keep repair from chasing them against functional budgets.
set_case_analysis 0 [get_ports test_mode]

set clk_period 8.695

# A cycle between a top register and an engine register crosses the top's channel. The engine's pins take 3.5 ns of
# it on either side, so an input arrives 3.5 ns after the clock and an output must be ready 3.5 ns before it.
set input_ns 3.5
set output_ns 3.5

source [file join [file dirname [info script]] bchd_engine.sdc]

# scan_en is 0 in functional use and switches only in scan test, where shift.sdc times it against its 10 ns pin
# budget at the 40 ns shift period. Place and route sees the functional clock alone, so here scan_en counts from the
# clock edge within one functional cycle instead of the 3.5 ns pin budget, and repair builds its tree for the scan
# paths without chasing a budget that never applies. func.sdc holds scan_en at 0 and keeps the pin budget.
if {![info exists scan_en_held]} {
    set_input_delay {*}$core -max 0.0 [get_ports scan_en]
}
