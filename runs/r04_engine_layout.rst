r04: the engine routed
======================

The engine went from placement through scan stitching, its clock tree, repair, routing and the ECO stage to a final
database, GDS and timing views. Four findings decided the flow.

Scan chains across the die
--------------------------

The first global route left 1,116 overflowed cells, all over bank 1, where Metal2 and Metal4 have no capacity. They
belonged to 30 nets, each routed straight across the macro:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:u_syndrome/partial\[18\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (21.6000, 640.8000) - (28.8000, 648.0000) on Layer -

Most of them joined a flop in the memory band to a flop in the south region through its scan input. The stitching
script sorted the flops by their position along a stripe and then by stripe, where it meant the reverse, so each
chain zigzagged across the whole engine. With the sort fixed, the same placement left 124 overflowed cells and 30%
less wire. Two floorplan changes took the rest: the ``cw_``, ``dec_`` and ``stat_`` pins moved under the logic column
east of the banks, and a 30 um routing channel was opened west of the banks, taken from the column. A fence that
kept the buffer, input and output units in the band and the column was tried on the way and made it far worse
(9,751 cells, since the output unit then sat far from its pins), so it was dropped.

================================  ============  ===============  =================
Engine, global route              Overflow      Wire length      Slack at GRT
================================  ============  ===============  =================
chains zigzagging, first pins     1,116         2.22 m           -0.32 ns
chains fixed, first pins          124           not recorded     -0.23 ns
chains fixed, pins under column   62            not recorded     +0.60 ns
the same with the west channel    0             1.54 m           -1.06 ns
================================  ============  ===============  =================

Global routing of the engine now takes 7 s. The rows along the channel are dropped (``cut_rows -row_min_width``)
because the grid's straps do not reach rows that short, and the channel carries wires only.

Macros on the register tree
---------------------------

The tree builder gave the two banks a separate tree. The clock stage now takes the banks' clock pins off before the
tree is built and gives each bank a buffer beside its pins, fed from the tree net that brings it
nearest the registers' mean arrival, padded with buffers where it is early. The registers span 1.49 to 1.73 ns at
the slow corner with estimated wires, and the banks' clock pins are within 0.05 ns of the mean.

Hold at the SRAM inputs after routing
-------------------------------------

Repair before routing met hold (+0.05 ns), but the extracted wires gave -0.57 ns at the banks' write inputs. The
placement estimates were slower than the routed wires on both the data path (flop and buffer, 1.16 ns estimated and
0.50 ns extracted) and the clock path. The banks' hold time is 0.75 to 1.0 ns at the slow corner, so the difference
mattered there first:

.. code-block:: text

   u_buffer/u_bank0/u_macro/A_DIN[23] (RM_IHPSG13_2P_512x32_c2_bm_bist)    2.25    1.68   -0.57 (VIOLATED)

The ECO stage therefore repairs from extracted wires. Repair on the routed database crashed the detailed router in
pin access, twice: the guides stored with the database no longer covered the pins that repair had moved. The stage
now takes up every signal wire and guide, repairs hold, design rules and setup with the timer still holding the
extracted parasitics, and routes the block again (about 6 minutes). A second round stopped with EST-0104 because the
parasitics that the reroute left in the timer clash with a new extraction, so the stage makes one round only. Antennas
left by the router are repaired with diodes between the fill cells, without moving any other cell, because a
legalization there made the router find pins outside their guides (DRT-0206).

Two more faults were found on the way. Extraction without a SPEF read back for each corner left the slow corner
without wire parasitics, so the ECO read setup about 2 ns too good. Each corner is now read back from its SPEF.
Extraction also drops the router's patches from the database in memory, which is why the first sign-off run found
1,450 Min_Area markers on Metal3 and Metal4 and 14,179 on Metal2 in the GDS. The database is now written before every
extraction.

Bank read path
--------------

One path stays open. A bank's read data reaches ``u_buffer/chien_data[18]`` through a weak ``o21ai_1`` over a 1 mm
route around bank 1, since the register is placed near its loads in the south region and the placement estimate sees
a short straight wire:

.. code-block:: text

   6.931    8.542 ^ u_buffer/u_bank0/u_macro/B_DOUT[18] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.068    8.610 v u_buffer/_452_/Y (sg13g2_inv_2)
   2.243   10.853 ^ u_buffer/_534_/Y (sg13g2_o21ai_1)      0.195 pF, 2.9 ns slew
   0.570   11.423 ^ u_buffer/place4032/X (sg13g2_buf_1)
                 -1.751   slack (VIOLATED)

Repair on the global routes (now part of routing) mended 26 slews but not this path (-1.07 ns at global route), and
the ECO left it at -1.38 ns. The bank's clock-to-output is 6.9 ns at the slow corner, so the register has to sit in
the band beside the banks. The next change keeps ``u_buffer`` in a fence over the band, and it has not been run yet.

Results
-------

The final engine was built stage by stage in the working tree with the flow's scripts: placement from the flow
before ``5f2b8f3``, clock tree and repair from ``2a7f7f8``, routing and ECO from ``767a5ef`` (whose second ECO round
stopped with EST-0104 after the first round's database had been written) and the final stage from ``4d35aca``. The
sign-off figures are from ``signoff run signoff/bchd_engine.toml --record`` on that database.

=================================  =======================================  ==========================================
Figure                             Engine                                   Source
=================================  =======================================  ==========================================
Setup slack, slow corner           -1.40 ns (1 endpoint)                    sign-off timing
Hold slack, all corners            +0.097 ns                                sign-off timing
Registers' clock arrival           1.47 to 1.75 ns                          clock stage, estimated wires, slow corner
Register mean arrival (views)      1.414 / 0.897 / 0.621 ns                 slow / typical / fast views
Cell area                          340,436 um2                              sign-off placement
Core utilization                   52.3% with scan flops, 56.3% placed      check_floorplan on final.odb
Wire length                        1.18 m                                   sign-off routing
Power                              11.64 mW                                 sign-off power, top bench workload
Router markers, DRC, LVS           none                                     sign-off routing, drc, lvs
Scan chains                        1,139 and 1,140 flops, shift passes      make scan-sim-engine
=================================  =======================================  ==========================================

The sign-off run ends ``SIGNOFF FAIL bchd_engine (not signed off): 27 passed; failed: slack, electrical``, and both
failures are listed in ``signoff/pending``. DRC took 12 minutes, and so did the whole run at ``-j 6``.

.. image:: img/r04_engine_final.png
   :width: 50%

Flat timing was not run in this record, since it needs the top's run as well, and neither was the IR check with the
chip's sources.
