r08: the band fence and repair before routing, rebuilt from clean checkouts
===========================================================================

Three commits followed r07:

* ``860de49`` makes the engine's assertions wait for a first reset.
* ``8eb322d`` fences the banks' port logic into the band, keeps slew and load margins in repair and frees
  ``test_mode`` while it repairs, repairs hold on the global routes, and sets the top's band under the engines to
  408 um.
* ``88223f7`` lets cells that repair puts over a bank join the band.

``make signoff`` ran from a fresh clone of each of the last two commits, at four threads, with empty build folders.

The engine at 8eb322d
---------------------

The rebuild took 138 minutes and ended ``signoff: FAIL``. The engine's run:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 199 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_buffer/u_bank1/wire5877/A 2.869 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_buffer/chien_data[12]$_DFF_PN0_/Q 321 fF (at most 300)
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.6651 % (at most 1.5), 20 mV at u_buffer/u_bank1/wire5876 (14.357, 627.027)
   SIGNOFF FAIL bchd_engine (not signed off): 24 passed; failed: ir, slack, clocks, record; open: electrical

Setup now passes at +0.186 ns and hold at +0.039 ns. The slack and clock failures are pending rows that nothing fails
any more, and the record failure comes from the figures that moved (setup, cells, wire length). The bank read path of
r07 is gone.

The slew and IR misses have one cause. Hold repair on the global routes put delay cells at bank 1's address pins,
over the bank's edge. ``join_regions`` took a cell over a macro into the nearest region only for regions of type
EXCLUSIVE, and the flow's fences are INCLUSIVE, so these cells stayed out of the band and were legalized up to 265 um
away in the row under bank 1. The bank-address net then ran from the band round the bank and back, through buffers
whose current drew 20 mV in that row (the project's IR check read 1.667% there too). The fix in ``88223f7`` lists,
for each level, the regions that such cells may join, which are the band at the engine and none at the top.

The engine at 88223f7
---------------------

.. code-block:: text

   FAIL  electrical   17 of 20 items passed, 106 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_buffer/chien_data[12]$_DFF_PN0_/Q 316 fF (at most 300),
                u_chien/read_index[6]$_DFFE_PN0P_/Q 306.3 fF (at most 300)
   PASS  ir           2 of 2 items passed, 690 s
   PASS  drc          3 of 3 items passed, 643 s
   PASS  gatesim      22 of 22 items passed, 643 s
   SIGNOFF FAIL bchd_engine (not signed off): 25 passed; failed: slack, clocks, electrical, record

Setup passes at +0.231 ns and hold at +0.045 ns, and the power is 11.78 mW. The slack, clock and slew failures are
again pending rows with nothing under them. The record was renewed on this build with
``signoff run --only size,routing,slack --record``. Two loads stay over the limit, both on nets from the band (or its
neighbour) to the Chien unit, which run round bank 1. Repair measures a net by its straight-line tree, which crosses
the bank, and so sees a shorter wire than the router builds. The ECO's repair round then moved the flow's setup figure
from +0.188 ns to -0.011 ns without clearing these two loads.

The top at 8eb322d
------------------

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 184 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_reorder/bank[3].u_bank/u_macro/A_DIN[6] 0.6432 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst place5932/X 705 fF (at most 600)
   FAIL  slack        28 of 36 items passed, 184 s
           fail setup/func/slow_1p08V_125C: -0.18128 ns (at least 0), out_ready to u_egress/release_sector$_DFF_PN0_/D
           fail output_setup/func/slow_1p08V_125C: -0.046659 ns (at least 0), u_reset/u_core_sync/q$_DFF_PN0_/Q to s_axi_awready
           fail hold/func/slow_1p08V_125C: -0.085967 ns (at least 0), u_engine0/stat_error_count[3] to u_ring/near_record[7]$_DFF_P_/D
           fail hold/func/fast_1p32V_m40C: -0.048109 ns (at least 0), u_regs/corrected[79]$_DFF_PN0_/Q to u_regs/s_axi_rdata[15]$_DFF_PN0_/D
   PASS  gatesim      22 of 22 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 1782 s
   SIGNOFF FAIL bchd (not signed off): 26 passed; failed: slack, record; open: electrical, levels

Gate simulation passes at the top from every start. The ``test_mode`` net no longer shows in the slew list (13.4 ns in
r05, 4.9 ns in r07). Hold improved from -0.180 to -0.086 ns at the slow corner and from -0.113 to -0.048 ns at the fast
corner, but the top's ECO still cannot repair timing, so the routed wires decide the rest. The new setup miss is an
input path through a hold delay cell on ``out_ready`` (0.59 ns) and a ``nor2b_1`` driving 191 fF of routed wire
(1.97 ns).

The top at 88223f7
------------------

The rebuild took 127 minutes and ended ``signoff: FAIL``. The top's run:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 67 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_egress/place5452/A 2.528 ns (at most 2.507), ANTENNA_29/A 2.528 ns
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place5906/X 715.2 fF (at most 600), place5914/X 704.4 fF
   FAIL  slack        33 of 36 items passed, 72 s
           fail output_setup/func/slow_1p08V_125C: -0.086617 ns (at least 0), u_reset/core_settled$_DFF_P_/Q to s_axi_arready; 3 of 102 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.032371 ns (at least 0), u_regs/sectors[69]$_DFF_PN0_/Q to u_regs/s_axi_rdata[5]$_DFF_PN0_/D; 10 of 5059 endpoints miss
   PASS  gatesim      22 of 22 items passed, 1597 s
   PASS  drc          3 of 3 items passed, 1974 s
   SIGNOFF FAIL bchd (not signed off): 26 passed; failed: slack, record; open: electrical, levels

Setup inside the top now passes at the slow corner, and so does hold there (+0.046 ns). The misses left are the
three AXI4-Lite ready outputs (-0.087 ns), hold at the fast corner into the AXI4-Lite read data (-0.032 ns, ten
endpoints), three pins just over the slew limit, and five repair buffers on the nets to the engines over their load
limit. Power is 63.4 mW. The record failure was the cell area (284,053 against 277,099 um2), and the top's figures
were renewed with ``signoff run --only size,routing,placement,slack --record`` on this build.

With the pending rows and figures of this commit, ``signoff run --only electrical,slack,clocks,ir,record`` on the
engine and ``--only electrical,slack,clocks,levels,record`` on the top of this build read OPEN for every miss above and
PASS for the rest (each in a separate out folder).

Project checks
--------------

=========================  ============================================  ============================================
Check                      8eb322d                                       88223f7
=========================  ============================================  ============================================
``check-final-*``          pass                                          pass
``check-withdrawn-final``  pass                                          pass
``scan-sim``               pass                                          pass
``check-ir``               fail, engine's row under bank 1 at 1.667% of  pass (engine VDD 0.711%, top VSS 0.159%)
                           VDD (the cause above)
``check-flat``             fail, setup -0.047 ns, hold -0.061 ns (slow)  fail, setup -0.087 ns (the AXI4-Lite
                           and -0.048 ns (fast)                          outputs), hold -0.032 ns at the fast corner
=========================  ============================================  ============================================

Flat setup at 8eb322d differs from the top's run because the input budgets count from the registers' mean clock
arrival, and flat timing counts the engines' registers in that mean.

Before and after
----------------

=====================  ================  ================  ================
Figure                 r07 (76bd8e9)     r08 (8eb322d)     r08 (88223f7)
=====================  ================  ================  ================
Engine setup, slow     -1.333 ns         +0.186 ns         +0.231 ns
Engine hold            +0.042 ns         +0.039 ns         +0.045 ns
Engine IR, sign-off    pass              1.665% (fail)     pass
Top setup, slow        +0.039 ns         -0.181 ns         -0.087 ns (outputs)
Top hold, slow         -0.180 ns         -0.086 ns         +0.046 ns
Top hold, fast         -0.113 ns         -0.048 ns         -0.032 ns
Top gate simulation    0 of 22           22 of 22          22 of 22
Rebuild time           128 min           138 min           127 min
=====================  ================  ================  ================

Next
----

- Engine loads: a longest-wire limit in repair, or an ECO that sizes the two drivers on the routed database.
- Top: a post-route repair that does not crash the router, the AXI4-Lite ready outputs, fast-corner hold into the
  read data, and the buffers on the nets to the engines.
- ``buffer_held_inputs`` also puts a buffer on each of the 41 unread AXI4-Lite inputs, which then drives nothing. It
  should leave an input without loads alone.
- ``duplicates`` lists the five copies of the assertions' ``reset_seen`` block in the engine's units.
