# BCHD top level, scan shift at 25 MHz on both clocks

# Shift mode: clock gates open and the synchronized resets held inactive
set_case_analysis 1 [get_ports test_mode]

set clk_period 40.0
set axi_clk_period 40.0
set ingress_ns 10.0
set egress_ns 10.0
set axi_ns 10.0
set test_ns 10.0

source [file join [file dirname [info script]] bchd.sdc]

# scan_en is left free here, with the test pins' 10 ns budget from bchd.sdc. It falls after the last shift edge and
# rises after the capture edge, and the tester runs both at the shift period, so this mode times its paths to every
# scan flop and engine pin in one cycle, with 30 ns left after the budget. The same paths time the capture cycle.
