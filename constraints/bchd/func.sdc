# BCHD top level, functional mode

# Scan is off in functional use, so the scan muxes and the test bypasses stay on their functional inputs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set scan_en_held 1
source [file join [file dirname [info script]] flow.sdc]
