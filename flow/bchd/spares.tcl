# bchd spare cells

# One group's mix (kind, cell, count), as in the engine
set spare_mix {
  flop sg13g2_sdfrbpq_1 2
  nand sg13g2_nand2_1   3
  nor  sg13g2_nor2_1    3
  and  sg13g2_and2_1    2
  or   sg13g2_or2_1     2
  xor  sg13g2_xor2_1    2
  mux  sg13g2_mux2_1    2
  inv  sg13g2_inv_1     3
  buf  sg13g2_buf_2     1
}

set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 400.0

# Groups by unit (name, cells, cells left out, groups, clock). The AXI4-Lite registers
# get groups on each clock, since a fix there can fall on either side.
set spare_units {
  distributor {u_distributor/*} {} 3 clk
  reorder     {u_reorder/*}     {} 5 clk
  ring        {u_ring/*}        {} 2 clk
  regs        {u_regs/*}        {} 1 clk
  regs_axi    {u_regs/*}        {} 2 axi_clk
  ingress     {u_ingress/*}     {} 1 clk
  egress      {u_egress/*}      {} 3 clk
}
