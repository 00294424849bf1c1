include = "signoff/bchd.limits.toml"
design = "designs/bchd.json"

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/bchd/synth/synth.v"
odb = "build/bchd/final/final.odb"
gds = "build/bchd/final/final.gds"

# Reorder banks and the engines' codeword buffers
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Sector ring
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hardened engine, placed four times
[[macro]]
name = "bchd_engine"
lef = "build/bchd_engine/views/bchd_engine.lef"
gds = "build/bchd_engine/final/final.gds"
lib = { slow = "build/bchd_engine/views/bchd_engine_slow.lib", typical = "build/bchd_engine/views/bchd_engine_typ.lib", fast = "build/bchd_engine/views/bchd_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bchd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bchd/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched during placement; the RTL declares the scan ports and ties the outputs low"

# Resets, each into a two-flop synchronizer of its own clock that synchronizes assertion and release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous outside the block, synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI4-Lite reset pin, asynchronous outside the block, synchronized to axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode holds the synchronized resets inactive and the synchronizer flops shift scan data, so the raw resets reach no register"
