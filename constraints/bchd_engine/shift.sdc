# BCHD decoder engine, scan shift at 25 MHz

# Shift mode: scan muxes on their scan inputs and clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set clk_period 40.0
set input_ns 10.0
set output_ns 10.0

source [file join [file dirname [info script]] bchd_engine.sdc]
