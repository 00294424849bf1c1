# BCHD decoder engine, functional clock and budgets for place and route
# scan_en is left free here, so that repair also sees the shift paths; func.sdc holds it at 0.

# test_mode only selects the reset bypass and opens the clock gates. Its paths through the reset logic exist in shift
# mode alone, with a 10 ns budget, so it is held at 0 here to keep repair from chasing them against functional budgets.
set_case_analysis 0 [get_ports test_mode]

set clk_period 8.695

# A cycle between a top register and an engine register crosses the top's channel. The engine's pins take 3.5 ns of
# it on either side, so an input arrives 3.5 ns after the clock and an output must be ready 3.5 ns before it.
set input_ns 3.5
set output_ns 3.5

source [file join [file dirname [info script]] bchd_engine.sdc]
