# BCHD decoder engine, functional clock and budgets for place and route
# scan_en and test_mode are left free here, so that repair also sees the shift paths; func.sdc holds them at 0.

set clk_period 8.695

# A cycle between a top register and an engine register crosses the top's channel. The engine's pins take 3.5 ns of
# it on either side, so an input arrives 3.5 ns after the clock and an output must be ready 3.5 ns before it.
set input_ns 3.5
set output_ns 3.5

source [file join [file dirname [info script]] bchd_engine.sdc]
