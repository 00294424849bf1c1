r12: release 1.1
================

This run is release 1.1. It started from a fresh clone of ``b94faeb`` with an empty build folder, at eight threads.
The changes since the signed-off build (r11) are in the benches, the specification and the flow's files, and no RTL
file changed:

- Engine run ``test=bank1`` fills all seven buffer slots, has both read streams on bank 1 together, and resets the
  engine with bank 1 held (review item R19). The sign-off command's bench may have twelve runs and may not reach
  inside the design, so the buffer's inside view is a monitor (``tb/buffer_monitor.sv``) that only the project's own
  bench builds bind in.
- Top run ``test=deep_buffer``, and the interface specification's buffer depth bound of four codewords an engine,
  which the monitor enforces in ``make bench-top``.
- Each level's clock-tree and ECO settings moved into ``flow/<level>/clock.tcl`` and ``flow/<level>/eco.tcl``, with
  no value changed.
- ``make test`` runs in three lanes.

=====================================  ====================  ====================  ==============================
Step                                   Start                 End                   Result
=====================================  ====================  ====================  ==============================
``make signoff THREADS=8``             01:08                 03:55 (167 min)       all steps passed
engine built to GDS and views          01:08                 01:50 (42 min)
``make signoff-engine``                01:50                 02:10 (20 min)        SIGNOFF PASS
``signoff run --release``, engine      01:50                 02:04 (14 min)        SIGNOFF PASS
top built to GDS                       02:10                 02:55 (45 min)
``make signoff-top``                   02:55                 03:48 (53 min)        SIGNOFF PASS
``signoff run --release``, top         02:55                 03:35 (40 min)        SIGNOFF PASS
``make checks``, ``make scan-sim``     03:48                 03:55                 PASS
``make handoff``                       03:57                 03:57                 32 files, withdrawn macro
                                                                                   named in none
=====================================  ====================  ====================  ==============================

Times are UTC on 2026-12-22. The release runs ran beside the build, each with its own out folder, as in r11. A
local CI run (``.ci/run`` on a clean clone of ``b94faeb``) also ran beside the engine's build from 01:16 to 01:35.

The flow files
--------------

The move of the clock and ECO settings was meant to change no value. Every stage log of both levels matches r11's
line for line once the lines that give run time, memory and thread counts are left out: floorplan, place, clock,
repair, route, eco and final at both levels, and grid and scan as well. The final DEF and netlists of both levels
are identical to r11's byte for byte, and so are the layout pictures drawn from them. The GDS files differ only in
their header's time stamp. The sign-off figures of both levels are r11's to the
last digit. The engine:

.. code-block:: text

   eco: before repair, setup 0.119 ns, hold 0.041 ns, 1 slew and load misses from the extracted wires
   eco: u_buffer/u_bank0/wire5873 from sg13g2_buf_2 to sg13g2_buf_8
   eco: 5 nets changed by repair are routed again

   PASS  drc          3 of 3 items passed, 1167 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_clean_latency_cycles=6 synth_cells=15812 ... power_mw=11.804 period_ns=8.695
            setup_slack_ns=0.18875 hold_slack_ns=0.043653 timed_endpoints=11771
   SIGNOFF PASS bchd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top
-------

The top's ECO did what it did in r11, and sign-off passed with the same figures:

.. code-block:: text

   eco: before repair, setup 0.523 ns, hold -0.011 ns, 2 slew and load misses from the extracted wires
   eco: u_ring/u_ring/u_macro/B_DOUT[13] gets a sg13g2_buf_4 at its pin
   eco: 53 delay cells in front of endpoints short of hold
   eco: 107 nets changed by repair are routed again

   PASS  bench        16 of 16 items passed, 715 s
   PASS  mutants      2 of 2 items passed, 2051 s
   PASS  drc          3 of 3 items passed, 3147 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_mixed_cycles_per_sector=133 bench_full_path_cycles_per_sector=133.5 ... power_mw=64.229
            setup_slack_ns=0.44779 hold_slack_ns=0.055151
   SIGNOFF PASS bchd: 31 passed; not applicable: frozen, rebuilt, faults

The project's checks on the same databases:

.. code-block:: text

   func slow: PASS setup: worst slack 0.592 ns, TNS 0.000 ns
   func fast: PASS hold: worst slack 0.044 ns, TNS 0.000 ns
   shift fast: PASS hold: worst slack 0.044 ns, TNS 0.000 ns
   PASS block/VDD: engine 0.246% and top 0.096%, together 0.342% (limit 3.0%)
   PASS block/VSS: engine 0.074% and top 0.166%, together 0.240% (limit 3.0%)
   INFO block: 92406 placed cells in the top and 4 engines, 113% of the estimate of 82000, and 13 macros
   checks: PASS
   scan-sim bchd: PASS

What the new bench runs changed in the sign-off command's function checks:

=================================  ====================  ====================
Figure                             r11 (c956c56)         r12 (b94faeb)
=================================  ====================  ====================
Engine bench runs                  11                    12
Top bench runs                     11                    12 (54 s in all)
Engine coverage, lines, branches   100%, 100%            100%, 100%
Top coverage, lines, branches      99.8%, 98.9%          99.8%, 99.1%
Engine mutants caught              28 of 30, 19 of 20    28 of 30, 19 of 20
Top mutants caught                 27 of 30, 19 of 20    27 of 30, 19 of 20
Engine and top verdicts            SIGNOFF PASS          SIGNOFF PASS
Whole block, placed cells          92,406                92,406
``make signoff`` time              202 min               167 min
=================================  ====================  ====================

The survivors are the same seven as in r11. Engine 3's bank 1 write enable still survives at the top, as the buffer
depth bound says it must, and the same mutation is caught by the engine's run ``test=bank1``. ``make signoff`` was
faster than in r11 mostly in the top's DRC (3,147 s against 3,974 s), which ran beside the release run in both.

Bank 1 and the buffer depth
---------------------------

Engine run ``test=bank1`` passes in the engine's sign-off bench and mutant checks. On scratch copies of the RTL it
fails at the first word read from bank 1:

.. code-block:: text

   bank 1 write enable inverted:  FAIL test=bank1  slot 4 record 11 word 0: dec_data ec68ea09, expected 62ec0515
   read bank select stuck at 0:   FAIL test=bank1  slot 4 record 11 word 0: dec_data 5e52a2d7, expected 62ec0515

With the monitor bound in (``make bench-engine``), every engine run prints the slots it took. ``test=backpressure``
and ``test=bank1`` take all seven, ``test=mixed``, ``test=parity`` and ``test=reset`` slots 0 to 5, and
``test=vectors,set=uncorrectable`` slots 0 to 4. Held to all seven slots with ``+all_slots``, ``test=mixed`` fails
on the monitor's check ("buffer slots never allocated: 6"), and ``test=latency`` fails it on slots 1 to 6 and on
the missing cycle with both streams on bank 1. The pin-level check of ``test=bank1`` that a solver sector's words
leave while the full-path sector's words are leaving failed once on a scratch copy of the bench that watched the
full-path sector against itself.

At the top, a search of 400 random mixes, long full-path fills and clean sectors steered at one engine found no
engine with more than four codewords. In ``make bench-top`` with the monitor's slot limit of 4, every top run passes
(53.9 s in all), ``test=full_path`` fills every engine to four and ``test=deep_buffer`` one engine to three. On a
scratch copy whose distributor ignores full-path work and prefers the engine with the fewest free slots, the monitor
fails two runs:

.. code-block:: text

   workload     FAIL  monitor: BENCH FAIL bchd_tb.dut.u_engine0.u_buffer.u_buffer_monitor: buffer slot 4 allocated
   deep_buffer  FAIL  monitor: BENCH FAIL bchd_tb.dut.u_engine1.u_buffer.u_buffer_monitor: buffer slot 4 allocated

No run found a fault in the design, so no functional ECO was needed and the RTL is as in r11.

Not run in this record: the long ``corrected`` bench run, and the stricter antenna deck, which in r11 found no
violation on the same layout. ``runs/signoff.csv`` was not renewed, since every recorded figure is r11's and the
record check passed at both levels against it.

.. image:: img/r12_engine_final.png
   :width: 45%

.. image:: img/r12_block_final.png
   :width: 90%
