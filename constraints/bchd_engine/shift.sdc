# BCHD decoder engine, scan shift at 25 MHz

# Shift mode: clock gates open
set_case_analysis 1 [get_ports test_mode]

set clk_period 40.0
set input_ns 10.0
set output_ns 10.0

source [file join [file dirname [info script]] bchd_engine.sdc]

# scan_en is left free here, with the 10 ns pin budget that every input gets. It falls after the last shift edge and
# rises after the capture edge, and the tester runs both at the shift period, so this mode times its paths to every
# scan flop in one cycle, with 30 ns left after the budget. The same paths time the capture cycle.
