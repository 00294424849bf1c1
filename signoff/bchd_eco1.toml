include = "signoff/bchd.limits.toml"
design = "designs/$design.json"

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

# The ECO's database and netlists; synth is the patched RTL, synthesised as the top is. With
# -D design=bchd_eco1_on_release12 -D layout=bchd the patched bench runs on release 1.2's RTL and netlists instead,
# where its refresh cases must fail.
[vars]
design = "bchd_eco1"
layout = "bchd_eco1"

[files]
synth = "build/$layout/synth/synth.v"
odb = "build/$layout/final/final.odb"
gds = "build/$layout/final/final.gds"

# A metal-only change: release 1.2's cells stay where they are, and only wires and vias change
[frozen]
start = "build/bchd/final/final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "release 1.3 must need new metal and via masks only on a chip taped out with release 1.2"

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

# AXI4-Lite fields that the register map never reads: addresses are byte addresses with bits 1:0 ignored, the
# protection type is not used, and every writable field lies in bits 3:0 of the lowest byte
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte addresses, of which bits 1:0 are ignored (specification, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot", "s_axi_awprot"]
reason = "the protection type does not change any access (specification, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every writable field lies in bits 3:0 of the lowest byte (specification, registers)"

# Every response is OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the block answers every access with OKAY (specification, AXI4-Lite)"

# Resets, each into a two-flop synchronizer of its own clock that synchronizes assertion and release. Shift mode
# leaves scan_en free, so its capture cycle samples the pins through the same first stages.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "core reset pin, asynchronous outside the block, synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func", "shift"]
reason = "AXI4-Lite reset pin, asynchronous outside the block, synchronized to axi_clk"


# Targets of the ECO. No cell is added, removed, resized or moved, so the placed cells stay release 1.2's 15,743.
[[goal]]
figure = "placed_cells"
min = 15743
max = 15743

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the four nets that the ECO touches are routed again: the old flag, the uncorrectable bit, the new flag and
# the tie net that the spare's inputs left. The router keeps every other wire, clock tree included.
[[goal]]
figure = "nets_rerouted"
max = 4
