r11: both levels signed off
===========================

This run started from a fresh clone of ``c956c56`` with an empty build folder, at eight threads. It is the first
``make signoff`` in which the sign-off command passes both levels and every project check passes. The changes since
release 1.0 (r10) are the two ECO steps for the top's last misses, written after that run and tried on a copy of its
routed top (``d40144b``, ``4fc48e3``), and the removal of the three pending rows that they were expected to close.

=====================================  ====================  ====================  ==============================
Step                                   Start                 End                   Result
=====================================  ====================  ====================  ==============================
``make signoff THREADS=8``             16:55                 20:17 (202 min)       all steps passed
engine built to GDS and views          16:55                 17:46 (51 min)
``make signoff-engine``                17:46                 18:09 (23 min)        SIGNOFF PASS
``signoff run --release``, engine      17:54                 18:03 (9 min)         SIGNOFF PASS
top built to GDS                       18:09                 19:02 (53 min)
``make signoff-top``                   19:02                 20:08 (66 min)        SIGNOFF PASS
``signoff run --release``, top         19:02                 19:34 (32 min)        SIGNOFF PASS
``make checks``, ``make scan-sim``     20:08                 20:17                 PASS
``make handoff``                       20:21                 20:21                 32 files, withdrawn macro
                                                                                   named in none
=====================================  ====================  ====================  ==============================

Times are UTC on 2026-12-21. The release runs ran beside the build, each with its own out folder. The top's DRC took
66 minutes in ``make signoff-top`` and 28 in the release run, which ran at the same time.

The engine
----------

The engine's flow was unchanged from r10 but for the two new ECO steps, which found nothing to do there. Every stage
came out as in r10: the first ECO round made the bank 0 read-address buffer ``sg13g2_buf_8`` and routed five nets
again, and the second round changed nothing.

.. code-block:: text

   eco: before repair, setup 0.119 ns, hold 0.041 ns, 1 slew and load misses from the extracted wires
   eco: u_buffer/u_bank0/wire5873 from sg13g2_buf_2 to sg13g2_buf_8
   eco: 5 nets changed by repair are routed again
   eco: before repair, setup 0.113 ns, hold 0.045 ns, 0 slew and load misses from the extracted wires

   PASS  drc          3 of 3 items passed, 1374 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bchd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top
-------

.. code-block:: text

   eco: before repair, setup 0.523 ns, hold -0.011 ns, 2 slew and load misses from the extracted wires
   eco: u_reorder/bank[3].u_bank/hold7609/X gets a sg13g2_buf_4 at its pin
   eco: u_ring/u_ring/u_macro/B_DOUT[13] gets a sg13g2_buf_4 at its pin
   eco: 53 delay cells in front of endpoints short of hold
   eco: 107 nets changed by repair are routed again
   eco: 37 antenna violations, round 1
   eco: 6 antenna violations, round 2
   eco: 0 antenna violations after 2 rounds
   eco: before repair, setup 0.476 ns, hold 0.050 ns, 0 slew and load misses from the extracted wires

   PASS  electrical   19 of 19 items passed, 106 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  drc          3 of 3 items passed, 3974 s
   PASS  mutants      2 of 2 items passed, 2209 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bchd: 31 passed; not applicable: frozen, rebuilt, faults

The ECO's first round did on the fresh build what it did on the copy of the release's top: a buffer at the pins of a
delay cell and of a ring output that cannot be sized, and 53 delay cells in front of the endpoints whose hold slack
was under the 0.1 ns margin. The rerouted nets broke 37 antenna rules, which two rounds of repair cleared. The second
round, in a fresh session on the extracted wires, found no miss and changed nothing.

The project's checks on the same databases:

.. code-block:: text

   func fast: PASS hold: worst slack 0.044 ns, TNS 0.000 ns
   shift fast: PASS hold: worst slack 0.044 ns, TNS 0.000 ns
   func slow: PASS setup: worst slack 0.592 ns, TNS 0.000 ns
   PASS block/VDD: engine 0.246% and top 0.096%, together 0.342% (limit 3.0%)
   PASS block/VSS: engine 0.074% and top 0.166%, together 0.240% (limit 3.0%)
   INFO block: 92406 placed cells in the top and 4 engines, 113% of the estimate of 82000, and 13 macros
   checks: PASS
   scan-sim bchd: PASS

Flat hold at the fast corner is now the engine's own worst path (+0.044 ns), and the top's AXI4-Lite read data, which
missed by 0.024 ns in r10, passes. The record's figures were renewed from this build afterwards with ``signoff run
--only size,placement,routing,slack,power,exceptions,constrained,bench,goals --record`` at each level, in out folders
of their own, so the record PASS above was judged against r10's figures.

=========================  ====================  ====================
Figure                     r10                   r11 (c956c56)
=========================  ====================  ====================
Engine verdict             SIGNOFF PASS          SIGNOFF PASS
Engine setup, hold         +0.189, +0.044 ns     +0.189, +0.044 ns
Top setup                  +0.486 ns             +0.448 ns
Top hold, fast             -0.024 ns             +0.055 ns
Top hold, slow             +0.026 ns             +0.147 ns
Top slew and load          1 pin over            clean
Flat hold, fast            -0.024 ns             +0.044 ns
Top verdict                FAIL                  SIGNOFF PASS
Top placed cells           15,269                15,322
Block placed cells         92,353                92,406
Top power                  64.23 mW              64.23 mW
=========================  ====================  ====================

After the build, the top's merged GDS (engines included) was run through a copy of the kit's antenna deck edited so
that only a diode on the net protects a gate, at four threads. It took 16 minutes and reported no violation.

Not run in this record: the long ``corrected`` bench run (``make bench-top BENCH_TOP_RUNS=corrected``). The top's mutants left the same three survivors as in r10
(see the README).

.. image:: img/r11_engine_final.png
   :width: 45%

.. image:: img/r11_block_final.png
   :width: 90%
