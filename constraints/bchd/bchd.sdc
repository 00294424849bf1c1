# BCHD top level, shared by every mode; the mode's file sets periods, budgets and case analysis first

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# axi_clk is clk divided by two outside the block, so both are timed together with their rising edges aligned. The
# chip delivers axi_clk within 0.25 ns of the clk edge at the pins, and that tolerance is added between the clocks.
set_clock_uncertainty -setup 0.51 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.51 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks axi_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port groups
set ingress_inputs [get_ports {in_valid in_data[*] in_tag[*] in_last}]
set ingress_outputs [get_ports in_ready]
set egress_inputs [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_data[*] out_tag[*] out_first out_last out_uncorrectable out_refresh out_error_count[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] irq}]
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8]}]
set axi_test_inputs [get_ports scan_in[9]]
set axi_test_outputs [get_ports scan_out[9]]
set resets [get_ports {rst_n axi_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 $egress_outputs

# Budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Ingress, from the flash interface
set_input_delay {*}$core -max $ingress_ns $ingress_inputs
set_input_delay {*}$core -min 0.0 $ingress_inputs
set_output_delay {*}$core -max $ingress_ns $ingress_outputs
set_output_delay {*}$core -min 0.0 $ingress_outputs

# Egress, to the buffer manager
set_input_delay {*}$core -max $egress_ns $egress_inputs
set_input_delay {*}$core -min 0.0 $egress_inputs
set_output_delay {*}$core -max $egress_ns $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs

# AXI4-Lite and irq
set_input_delay {*}$axi -max $axi_ns $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max $axi_ns $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Test ports; chain 9 is the top's axi_clk chain
set_input_delay {*}$core -max $test_ns $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_ns $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
set_input_delay {*}$axi -max $test_ns $axi_test_inputs
set_input_delay {*}$axi -min 0.0 $axi_test_inputs
set_output_delay {*}$axi -max $test_ns $axi_test_outputs
set_output_delay {*}$axi -min 0.0 $axi_test_outputs

# Resets
# rst_n and axi_rst_n are asynchronous at the pins and each reaches only the first stage of its own two-flop
# synchronizer, so they have no clock to be timed against. The pin-to-flop delay is bound to 4 ns, about half a core
# period, instead, and the hold check against an edge that does not exist is dropped.
set_max_delay 4.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
