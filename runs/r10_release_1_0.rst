r10: release 1.0
================

The release run started from a fresh clone of ``ece9678`` with an empty build folder, at eight threads. The engine
was built and signed off there. The top stopped in repair, and was built again in the same checkout after the fix
``0343f89``, which changes only the top's flow settings (``flow/bchd/setup.tcl``), the pending rows and documents. The
engine's stages saw no change of content in their inputs, so none of them ran again, and the engine in the release is
the one built from the clean checkout.

=====================================  ====================  ====================  ==============================
Step                                   Start                 End                   Result
=====================================  ====================  ====================  ==============================
``make signoff`` at ``ece9678``        11:58                 13:21 (83 min)        engine SIGNOFF PASS, top
                                                                                   stopped in repair
``signoff run --release``, engine      13:09                 13:24 (15 min)        SIGNOFF PASS
``make handoff`` at ``ece9678``        13:21                 13:22                 failed, no top database
``make final-top`` at ``0343f89``      13:33                 14:44 (71 min)        top database and GDS
``make signoff-top`` at ``0343f89``    14:49                 16:02 (73 min)        FAIL (electrical), slack
                                                                                   open
``signoff run --release``, top         14:49                 15:33 (44 min)        FAIL (slack, electrical,
                                                                                   record)
``make checks``                         16:02                 16:10                 FAIL in ``check-flat``
``make scan-sim``                      16:10                 16:12                 PASS
``make handoff``                       16:12                 16:13                 PASS, 32 files clean
=====================================  ====================  ====================  ==============================

Times are UTC on 2026-12-21. The engine's release run ran while the top was built, and the top's beside ``make
signoff-top``, so both came before ``make handoff``. Each had its own out folder.

The engine
----------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 100 s
   PASS  slack        36 of 36 items passed, 103 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bchd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's first round made the bank 0 read-address buffer ``sg13g2_buf_8`` and routed five nets again, and its second
round, in a session of its own, read setup +0.113 ns, hold +0.045 ns and no slew or load miss, so it changed nothing.
Sign-off reads setup +0.189 ns and hold +0.044 ns, 19,271 placed cells and 11.80 mW.

The top's first attempt
-----------------------

.. code-block:: text

   [INFO RSZ-0046] Found 3973 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The 0.3 ns hold margin of ``ece9678`` put 3,973 endpoints under repair before routing, against 542 at 0.1 ns (r09),
and repair stopped at its buffer limit. The margin went back to 0.1 ns in ``0343f89``.

The top
-------

.. code-block:: text

   eco: before repair, setup 0.523 ns, hold -0.011 ns, 2 slew and load misses from the extracted wires
   eco: u_reorder/bank[3].u_bank/hold7609 is already the strongest sg13g2_dlygate4sd3
   eco: 2 nets changed by repair are routed again
   eco: before repair, setup 0.514 ns, hold -0.029 ns, 1 slew and load misses from the extracted wires

   FAIL  electrical   17 of 19 items passed, 109 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ring/u_ring/u_macro/B_DOUT[13] 66.08 fF (at most 64)
   FAIL  slack        34 of 36 items passed, 111 s
           fail hold/func/fast_1p32V_m40C: -0.023818 ns (at least 0), u_regs/corrected[123]$_DFF_PN0_/Q to
                u_regs/s_axi_rdata[27]$_DFF_PN0_/D; 3 of 5067 endpoints miss, by 0.0477 ns in all
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  mutants      2 of 2 items passed, 2641 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       15 of 19 items passed, 0 s
           fail cell_area_um2: 2.9642e+05, recorded as 2.8405e+05 (within 5.68e+03)
           fail setup_slack_ns: 0.48599, recorded as -0.086617 (within 0.174)
   SIGNOFF FAIL bchd (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

These are the lines of the top's release run. ``make signoff-top`` gave the same electrical and slack lines, with
slack read as OPEN against its pending row, and ended ``SIGNOFF FAIL bchd (not signed off): 29 passed; failed:
electrical; open: slack``. Its record check passed, but only because the record had been renewed from this build
while it ran, so that PASS is not an independent one. The top's ECO repaired on the extracted wires and routed two nets again,
and its second round left one load and a hold miss of -0.029 ns, which it does not repair at the top. Sign-off finds
setup +0.486 ns, hold +0.026 ns at the slow corner and -0.024 ns at the fast corner, 15,269 placed cells and 64.23 mW
for the block. The slow-corner hold misses of r09 into the ring's inputs did not recur (+0.026 ns). The two builds
differ in the engine views that the top was placed against, and r09's build had repair find 542 endpoints short of
the hold margin where this one found 517. The pending row still describes r09's path, which was the expected miss. It matched the fast
corner's miss, so the slack check read OPEN in ``make signoff-top`` and FAIL under the release bars.

The three misses:

* Hold at the fast corner into ``u_regs/s_axi_rdata[27]`` and two other read-data registers, from ``clk`` registers
  to ``axi_clk`` registers, which carry the 0.30 ns hold uncertainty of the clock alignment. Repair before routing
  holds these with a 0.1 ns margin on estimated wires.
* ``u_ring/u_ring/u_macro/B_DOUT[13]`` drives 66.08 fF against 64 fF. A macro output cannot be sized, and repair's
  estimate of the net was under the limit.
* The record's figures were r08's. The release's changes moved the cell area by 4.4%, the setup slack from -0.087 to
  +0.486 ns, the power by 2.2% and the excepted endpoints from 12 to 8. They were renewed from this build afterwards
  with ``signoff run --only size,placement,slack,power,exceptions --record``.

Whole block
-----------

``check-cells`` on the release databases:

.. code-block:: text

   INFO bchd_engine: 19271 placed cells, 110% of the estimate of 17500 (2297 registers, 3927 buffers, inverters and
        delay cells, 17 antenna diodes, 512 tie cells; 2 macros; 40628 fillers not counted)
   INFO bchd: 15269 placed cells, 127% of the estimate of 12000 (2345 registers, 4546 buffers, inverters and delay
        cells, 628 antenna diodes, 2831 tie cells; 5 macros; 41749 fillers not counted)
   INFO block: 92353 placed cells in the top and 4 engines, 113% of the estimate of 82000, and 13 macros

The 41 AXI4-Lite inputs that nothing reads have no buffer and no load in the top's final database.

.. image:: img/r10_engine_final.png
   :width: 45%

After the release
-----------------

Two ECO steps followed for the top's misses, and were tried on a copy of the release's routed top at five threads,
with the release's engine views. A driver that cannot be sized gets a buffer at its pin, and every endpoint whose
hold slack is under the ECO's 0.1 ns margin gets a delay cell in front of it, where setup leaves 1 ns.

.. code-block:: text

   eco: u_reorder/bank[3].u_bank/hold7609/X gets a sg13g2_buf_4 at its pin
   eco: u_ring/u_ring/u_macro/B_DOUT[13] gets a sg13g2_buf_4 at its pin
   eco: 53 delay cells in front of endpoints short of hold
   eco: 107 nets changed by repair are routed again
   eco: before repair, setup 0.476 ns, hold 0.050 ns, 0 slew and load misses from the extracted wires

The last line is the second round's fresh read. The final stage was then run on that database, and the sign-off
command's parasitics, electrical and slack checks on the result:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 44 s
           fail pending/capacitance/*: nothing fails under the pending row bchd:electrical:capacitance/*: remove the row
   FAIL  slack        36 of 37 items passed, 45 s
           fail pending/hold/*: nothing fails under the pending row bchd:slack:hold/*: remove the row

Nothing fails there but the release's pending rows: setup is +0.448 ns, hold +0.055 ns at the fast corner and
+0.147 ns at the slow. No other check of the command ran on this database (no DRC, LVS, antenna, gate simulation or
IR), so it is evidence for the next build, not a sign-off. An earlier form of the hold step, with no margin, closed
r09's hold misses the same way on the flow's figures (7 cells, hold +0.009 ns).

=========================  ====================  ====================
Figure                     r08 (88223f7)         r10
=========================  ====================  ====================
Engine verdict             FAIL (two loads)      SIGNOFF PASS
Engine setup, hold         +0.231, +0.045 ns     +0.189, +0.044 ns
Top setup                  -0.087 ns (outputs)   +0.486 ns
Top hold, fast             -0.032 ns             -0.024 ns
Top slew and load          8 pins over           1 pin over
Top verdict                FAIL                  FAIL
Block placed cells         91,750                92,353
=========================  ====================  ====================
