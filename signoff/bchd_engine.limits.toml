# BCHD decoder engine (partition, placed four times): the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the 17,500-cell estimate, since synthesis settings alone move the count by half
cells = 35000

# The engine's share of the 3% per rail, which it splits with the top level
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Clean sector: first corrected word out at most 8 cycles after the last codeword word in
[[goal]]
figure = "bench_clean_latency_cycles"
max = 8

# Engine outline at the specification's 52% utilization of the frozen netlist with scan flops: 986.88 x 1,179.36 um
[[goal]]
figure = "die_area_um2"
max = 1164000
