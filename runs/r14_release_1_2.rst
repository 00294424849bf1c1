r14: release 1.2
================

This run is release 1.2. It started from a fresh clone of ``1457526`` with an empty build folder, at eight threads,
on a new build machine. Since release 1.1 (r12) both levels carry spare cell groups in their base layers (the design
plan's spare cells section, first built in r13), and the record in ``runs/signoff.csv`` holds r13's figures. No RTL
file changed. The commit differs from r13's ``fdc852f`` only in that record and the plan, so this run is the
independent rebuild of r13: its record check compares a new build with figures written from another one.

=====================================  ====================  ====================  ==============================
Step                                   Start                 End                   Result
=====================================  ====================  ====================  ==============================
``make signoff THREADS=8``             09:52                 12:12 (140 min)       all steps passed
engine built to GDS and views          09:52                 10:25 (33 min)
``make signoff-engine``                10:25                 10:40 (15 min)        SIGNOFF PASS
``signoff run --release``, engine      10:40                 10:52 (12 min)        SIGNOFF PASS
top built to GDS                       10:41                 11:10 (29 min)
``make signoff-top``                   11:10                 12:03 (53 min)        SIGNOFF PASS
``make checks``, ``make scan-sim``     12:03                 12:12                 PASS
``make handoff``                       12:12                 12:13                 32 files, withdrawn macro
                                                                                   named in none
``signoff run --release``, top         12:13                 12:45 (32 min)        SIGNOFF PASS
=====================================  ====================  ====================  ==============================

Times are UTC on 2026-12-22. The engine's release run ran beside the top's build, and the top's release run after
``make handoff``, each with its own out folder. Both gave SIGNOFF PASS (engine 30 passed, top 31 passed) with the
figures of the ``make signoff`` runs. ``make handoff`` wrote the top's LEF and its Liberty views, one corner a
session, before it collected the files. A local CI run (``.ci/run`` on a clean clone of ``1457526`` with an
empty HOME) ran beside the engine's build from 10:04 to 10:21 and passed.

Every figure of both levels' sign-off runs equals r13's to the last digit, and ``make pictures`` drew pictures that
are byte for byte the ones committed with r13 (``runs/img/r13_*.png``). The build is deterministic at a fixed thread
count, as r12 had shown for r11.

The engine
----------

.. code-block:: text

   spares: 18 groups, 450 cells, 6009 um2
   spares: unit buffer within 343 um of a group (reach 400 um)
   scan: chain 0 on clk, 1157 flops
   scan: chain 1 on clk, 1158 flops
   eco: before repair, setup -0.062 ns, hold 0.051 ns, 1 slew and load misses from the extracted wires
   eco: u_buffer/u_bank0/wire5914 from sg13g2_buf_2 to sg13g2_buf_8
   eco: after round 2, in the session that routed, setup 0.050 ns, hold 0.039 ns, 0 slew and load misses ...

   PASS  drc          3 of 3 items passed, 933 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_clean_latency_cycles=6 synth_cells=15812 ... cell_area_um2=3.5471e+05 power_mw=12.441
            period_ns=8.695 setup_slack_ns=0.34825 hold_slack_ns=0.036685 timed_endpoints=11879
   SIGNOFF PASS bchd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path is still the reset into the Chien search's clock gate enable (``rst_n`` to
``u_buffer/u_chien_gate/u_cell/GATE``), and the worst hold endpoint is a scan input in the BM unit at the fast
corner. The ECO's first round sized one buffer on a bank's read net and rerouted four nets, and its second round
found nothing to repair.

The top
-------

.. code-block:: text

   spares: 17 groups, 425 cells, 5675 um2
   spares: unit reorder within 364 um of a group (reach 400 um)
   scan: chain 8 on clk, 2258 flops
   scan: chain 9 on axi_clk, 53 flops

   PASS  drc          3 of 3 items passed, 3207 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=7943 die_area_um2=6.3674e+06 cell_area_um2=3.0398e+05 power_mw=67.515
            setup_slack_ns=0.71023 hold_slack_ns=0.015437 timed_endpoints=11169 full_path_rate_at_8_bits=133.5
   SIGNOFF PASS bchd: 31 passed; not applicable: frozen, rebuilt, faults

As in r13, the top's ECO found no miss on the extracted wires before repair (setup +0.722 ns, hold +0.012 ns), so
it ran no repair round and put in no hold delay cell. Its antenna step repaired 31 nets in one round. Its last
report, from its own extraction after that step, counts two slew or load misses, which the sign-off command's
electrical check does not find (worst slew 0.582 ns against 0.595 ns at a reorder bank's data input, worst load
280 fF against 300 fF). The ECO ends there, because a second round follows only a repair. The mutant check's
survivors are r12's four (engine 3's bank 1 write enable, a ring clock gate's enable, bit 18 of a corrected-bit
counter, the ring's middle stage reset), and the engine's are r12's as well.

Before and after the spares
---------------------------

r12 is release 1.1, without spares, and r14 this run. The r12 figures are from its record.

=================================  ======================  ======================  ======================  ======================
Figure                             Engine, r12             Engine, r14             Top, r12                Top, r14
=================================  ======================  ======================  ======================  ======================
Setup slack, slow corner           +0.189 ns               +0.348 ns               +0.448 ns               +0.710 ns
Hold slack, fast corner            +0.044 ns               +0.037 ns               +0.055 ns               +0.015 ns
Engine utilization, before repair  52.3%                   52.8% (52.3% without)   n/a                     n/a
Engine utilization, placed         56.6%                   57.3% (56.8% without)   n/a                     n/a
Placed cells                       19,271                  19,781 (19,331 without) 15,322                  15,743 (15,318 without)
Cell area                          347,340 um2             354,706 um2             297,195 um2             303,980 um2
Power, typical corner              11.80 mW                12.44 mW                64.23 mW                67.52 mW
Flat timing (``check-flat``)       setup +0.592 ns, hold +0.044 ns (fast)          setup +0.558 ns, hold +0.015 ns (fast)
Whole block, placed cells          92,406                                          94,867 (92,642 without)
=================================  ======================  ======================  ======================  ======================

The top's power includes its four engines. Setup moved because placement moved: the spares go in after global
placement and the detailed placement, tree and repair that follow found other solutions. The top's fast-corner hold
fell to +0.015 ns because its ECO, with no endpoint under its 0.1 ns hold margin on the extracted wires before
repair, added no delay cell, where r12's added 53. The thinnest hold margin of the block is therefore 15 ps, in both
the top's sign-off run and flat timing, from ``u_ring/event_error_count[2]`` into the ring SRAM's data input
``A_DIN[14]``. It passes, but a metal-only ECO near that path has little hold to spend. The top's worst setup path
runs from reorder bank 1's read data into its capture register.

The project's checks
--------------------

- ``check-flat``: functional mode, setup +0.558 ns and hold +0.072 ns at the slow corner, hold +0.015 ns at the fast
  one; shift mode, setup +2.525 ns and hold +0.072 ns slow, hold +0.015 ns fast.
- ``check-ir``: engine 0.227% (VDD) and 0.071% (VSS), top 0.122% and 0.166%, together 0.349% of VDD and 0.237% of
  VSS, against 1.5% a level and 3% a rail.
- ``check-final-engine``: 52.8% with scan flops and spares before repair (52.3% without), inside 52% +-2; 57.3%
  placed (56.8% without). ``check-final-top``: channels 11.52 um with no cell inside, 408.24 um band.
- ``check-cells``: engine 19,781 placed cells (2.3% spares), top 15,743 (2.7% spares), whole block 94,867 with
  spares and 92,642 without, 113% of the 82,000 estimate.
- ``check-withdrawn-final``: clean. ``scan-sim``: the engine's two chains and the top's eight chains through the
  engines and two of its own.

The record was then renewed from this build with ``signoff run --only
size,placement,routing,slack,power,exceptions,constrained --record`` at each level (13:05 to 13:18). The file came out
byte for byte as committed from r13, so ``runs/signoff.csv`` holds r14's figures with no change.

After the build, the top's merged GDS (engines included) was run by hand through the stricter copy of the kit's
antenna deck that credits only a diode on the net, as for r11: no violation, in 15 minutes from 12:18.

Not run in this record: the long ``corrected`` bench run and the metal-only trial, which ran on r13's engine
(``runs/r13_spare_cells.rst``).
