# bchd_engine spare cells

# One group's mix (kind, cell, count)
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

# The kit's fanout limit of 8 also holds on a tie cell's net
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_reach 400.0

# Groups by unit (name, cells, cells left out, groups, clock). The Chien search's
# datapath is left out, so that its groups sit with the search's control.
set spare_units {
  input    {u_input/*}    {}                   2 clk
  buffer   {u_buffer/*}   {}                   3 clk
  solver   {u_solver/*}   {}                   3 clk
  bm       {u_bm/*}       {}                   3 clk
  chien    {u_chien/*}    {u_chien/g_point*}   3 clk
  output   {u_output/*}   {}                   3 clk
  syndrome {u_syndrome/*} {}                   1 clk
}
