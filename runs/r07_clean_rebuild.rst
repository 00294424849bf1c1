r07: the first rebuild from a clean checkout
============================================

``make signoff`` ran end to end on a fresh clone of ``76bd8e9`` with an empty build folder, at the default four
threads. It synthesized both levels, took the engine to GDS and its views, ran the sign-off command on the engine,
took the top to GDS on those views, ran the command on the top, and then the project checks and the scan simulation.
It took 128 minutes and ended ``signoff: FAIL`` (exit status 2), as expected with the misses listed in
``signoff/pending``. The command's lock check reads N/A there, since the clone has no lock beside it.

Engine
------

.. code-block:: text

   FAIL  electrical   13 of 20 items passed, 290 s
           fail pending/port_buffers: nothing fails under the pending row bchd_engine:electrical:port_buffers: remove the row
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_buffer/u_bank0/u_macro/A_DIN[26] 0.7002 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_buffer/chien_data[10]$_DFF_PN0_/Q 345.3 fF (at most 300)
   OPEN  slack        35 of 36 items passed, 291 s
           fail setup/func/slow_1p08V_125C: -1.333 ns (at least 0), u_buffer/u_bank0/u_macro/B_DOUT[18] to u_buffer/chien_data[18]$_DFF_PN0_/D
   OPEN  clocks       8 of 10 items passed, 425 s
           fail slew/func/typ_1p20V_25C: 174.23 ps (at most 150), u_input/count[0]$_DFFE_PN0P_/CLK; 1 of 2279 pins over
   SIGNOFF FAIL bchd_engine (not signed off): 26 passed; failed: electrical; open: slack, clocks

The layout repeats r04's misses: the same bank read path, the same bank write inputs, and the read-data registers'
loads. Every port now has its buffer.

Top
---

.. code-block:: text

   OPEN  electrical   7 of 19 items passed, 246 s
           fail slew/func/slow_1p08V_125C: 67 pins over; worst u_reorder/bank[3].u_capture_gate/u_cell/SCE 4.868 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 34 pins over; worst place5891/X 719.4 fF (at most 600), u_distributor/cw_data[21]$_DFF_P_/Q 389.5 fF
   FAIL  slack        28 of 37 items passed, 247 s
           fail output_hold/func/fast_1p32V_m40C: -0.001234 ns (at least 0), u_reset/core_settled$_DFF_P_/Q to s_axi_arready
           fail pending/output_setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
           fail hold/func/slow_1p08V_125C: -0.17979 ns (at least 0), u_crossbar/bank_write_data[19]$_DFF_P_/Q to u_reorder/bank[0].u_bank/u_macro/A_DIN[19]
           fail hold/func/fast_1p32V_m40C: -0.11321 ns (at least 0), u_regs/irq_status[1]$_DFF_PN0_/Q to u_regs/irq$_DFF_PN0_/D
   OPEN  gatesim      0 of 22 items passed, 1567 s
           fail synth/test=workload: fails from seed3, ones: %Error: engine_bm.sv:297: Assertion failed in bchd_tb.dut.u_u_engine0.u_bm.syndromes_held
           fail final/test=workload: fails from seed1, seed3, ones: %Error: engine_output.sv:434: Assertion failed in bchd_tb.dut.u_u_engine0.u_output.words_fit
   PASS  drc          3 of 3 items passed, 2023 s
   SIGNOFF FAIL bchd (not signed off): 26 passed; failed: slack; open: gatesim, electrical, levels

The input buffer that the flow now puts on ``test_mode`` did not cure its slew. Repair skips a net under case
analysis, and the flow's SDC holds ``test_mode`` at 0, so one buffer still drove the whole net. The hold misses are
the ones of r05, since the top's ECO repairs antennas only.

Project checks
--------------

===========================  =======  =============================================================================
Check                        Result   Figure
===========================  =======  =============================================================================
``check-withdrawn-final``    PASS     every final netlist, database, GDS, LEF and Liberty clean
``check-ir``                 PASS     every rail under its share
``check-final-engine``       PASS     52.3% with scan flops, band 90.19 um, column 260.59 um
``check-final-top``          PASS     channels and pins as planned
``check-flat``               FAIL     func slow setup -1.333 ns, hold -0.180 ns; func fast hold -0.113 ns
``scan-sim``                 PASS     both levels
===========================  =======  =============================================================================

Causes and fixes
----------------

The top's gate simulation fails from random and all-ones starts on engine assertions that fire before the engine's
first reset. The engine's assertions now wait for a first reset (``860de49``). With that RTL the command's gate
simulation of the top passed all 22 runs on the r05 netlists (``signoff run --only gatesim``, in a separate out
folder). The change moved the engine's synthesized netlist from 15,228 to 15,812 cells, although the new register has
no reader and is removed. With the band of 410 um that the plan kept for the top, the engine pitch would have grown
to 14 straps. The band is now 408 um, and the outline is given in the plan.

The engine's bank read path is fixed by a fence (``8eb322d``): every cell of the buffer unit between a bank pin and
the first register is kept in the band between the banks. The first trial fenced the whole buffer unit and overflowed
global routing on 3,666 cells over the banks. The congestion report named the banks' tie nets
(``B_BM``, ``B_BIST_DIN``): the ties were made after the fence, so they were kept out of the band and placed east of
it, and some 200 tie nets ran the length of the band. With the fence made after the ties, global routing has no
overflow, and placement reads +0.82 ns of setup where the clean rebuild read +0.10 ns.

Repair now keeps 20% slew and load margins at every stage, and frees the SDC's held inputs while it repairs, so that
``test_mode`` gets a buffer tree. Hold is also repaired on the global routes.

For the top, two ways of repairing timing on the routed database were tried on copies of the r05 database:

* Taking up every wire and guide and routing again, as the engine's ECO does, crashed the detailed router again at
  four threads (``Signal 11 ... drt::FlexPA::genInstRowPattern``).
* Keeping the wires and taking up only the nets that repair changed stopped in repair itself: ``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin 'u_regs/_2351_/Y' ... found route to 1 pins, expected 2``, with or
  without the stored guides, and with placement parasitics set before it.

The top's ECO therefore still repairs antennas only, and the top's timing must be met before detailed routing. Its
setup margin is 0.15 ns and its hold margin 0.1 ns, and hold is repaired on the global routes.

Hand-off views
--------------

``make handoff`` then ran on the same build in 33 seconds. It wrote the top's LEF and Liberty views (one tool run for
each corner) and collected the following for each level under ``build/handoff/``:

* the GDS and the LEF
* Liberty of three corners
* the netlist with and without supplies
* SPEF of three corners
* the SDC

The withdrawn-macro check passed on all 22 files.
