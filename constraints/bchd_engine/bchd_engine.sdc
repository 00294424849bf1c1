# BCHD decoder engine, shared by every mode; the mode's file sets period, budgets and case analysis first

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The views are written with views_sdc set, since write_timing_model would count the clock's driver into every arc
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
if {![info exists ::views_sdc] || !$::views_sdc} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

# Budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port, rst_n included, since the top drives it from a register of its reset pipeline on clk
set_input_delay {*}$core -max $input_ns $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max $output_ns [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
