# BCHD top level, scan shift at 25 MHz on both clocks

# Shift mode: scan muxes on their scan inputs, clock gates open and the synchronized resets held inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set clk_period 40.0
set axi_clk_period 40.0
set ingress_ns 10.0
set egress_ns 10.0
set axi_ns 10.0
set test_ns 10.0

source [file join [file dirname [info script]] bchd.sdc]
