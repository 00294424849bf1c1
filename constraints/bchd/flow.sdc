# BCHD top level, functional clocks and budgets for place and route
# scan_en and test_mode are left free here, so that repair also sees the shift paths; func.sdc holds them at 0.

set clk_period 8.695
set axi_clk_period 17.39
set ingress_ns 3.9
set egress_ns 4.35
set axi_ns 7.0
set test_ns 3.9

source [file join [file dirname [info script]] bchd.sdc]
