# BCHD top level, functional clocks and budgets for place and route
# scan_en is left free here, so that repair also sees the shift paths; func.sdc holds it at 0.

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
