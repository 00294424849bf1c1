# BCHD top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the 12,000-cell estimate of the top's own logic, since synthesis settings alone move the count by half
cells = 24000

# The top's share of the 3% per rail, which it splits with the engines
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# Scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Ingress, from the adjacent flash interface, in both directions; the baseline for every port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# Egress, to the buffer manager farther away, in both directions
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Interrupt, on axi_clk
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Block outline, 2.5:1, set by the row of four engines at 52% utilization: 3,991.68 x 1,595.16 um
[[goal]]
figure = "die_area_um2"
max = 6368000

# One sector per 133 cycles with half the sectors on the full path (workload run)
[[goal]]
figure = "bench_mixed_cycles_per_sector"
max = 133

# One sector per 150 cycles with every sector on the full path, at 8 Chien bits a cycle; scales with the Chien width
[[goal]]
figure = "full_path_rate_at_8_bits"
value = "bench_full_path_cycles_per_sector * bench_chien_bits_per_cycle / 8"
max = 150
