include = "signoff/bchd_engine.limits.toml"
design = "designs/bchd_engine.json"

[files]
synth = "build/bchd_engine/synth/synth.v"
odb = "build/bchd_engine/final/final.odb"
gds = "build/bchd_engine/final/final.gds"

# Codeword buffer, two banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bchd_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bchd_engine/shift.sdc"]

# Engine pins: 3.5 ns each way, the engine's share of a cycle that crosses the top's channel
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Every pin during scan shift, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched during placement; the RTL declares the scan ports and ties the outputs low"
