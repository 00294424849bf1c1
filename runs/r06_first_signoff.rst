r06: the first full sign-off runs
=================================

The sign-off command ran in full at both levels on the layouts of r04 and r05, and the project's checks ran on the
same files. The verdicts are those of the command, and the rows of ``signoff/pending`` carry each miss with its
figure.

Engine
------

``signoff run signoff/bchd_engine.toml -j 6 --record`` took 12 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   FAIL  electrical   14 of 19 items passed, 117 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_buffer/u_bank0/u_macro/A_DIN[27] 0.6309 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_buffer/chien_data[8]$_DFF_PN0_/Q 328.8 fF (at most 300)
           fail port_buffers: 66 ports meet logic with no buffer or pad between: cw_data[1], cw_data[27], cw_free, ...
   FAIL  slack        35 of 36 items passed, 117 s
           fail setup/func/slow_1p08V_125C: -1.4009 ns (at least 0), u_buffer/u_bank0/u_macro/B_DOUT[18] to u_buffer/chien_data[18]$_DFF_PN0_/D; 1 of 4684 endpoints miss
   PASS  drc          3 of 3 items passed, 709 s
   SIGNOFF FAIL bchd_engine (not signed off): 27 passed; failed: slack, electrical

An earlier run on the first final database (before the ECO wrote its database ahead of extraction) failed routing and
DRC on 14,179 Metal2, 1,781 Metal3 and 532 Metal4 minimum-area markers and five Metal2 spacing markers, and
electrical on two clock buffers driving 16 loads. All of these are gone in this run. With the pending rows, the
engine's timing and electrical checks read OPEN (``--only lock,slack``, checked).

Top
---

``signoff run signoff/bchd.toml -j 8 --record`` ran on the top's final database with the engine's views and GDS of
r04. The report began:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 14 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], ...
           fail unread_input: 41 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
   FAIL  crossings    4 of 5 items passed, 31 s
           fail other/rst_n: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   9 of 19 items passed, 46 s
           fail slew/func/slow_1p08V_125C: 80 pins over; worst u_reorder/bank[3].u_capture_gate/u_cell/SCE 13.45 ns (at most 2.507)
   FAIL  slack        29 of 36 items passed, 47 s
           fail output_setup/func/slow_1p08V_125C: -0.04784 ns, u_reset/u_core_sync/q$_DFF_PN0_/Q to s_axi_awready
           fail hold/func/fast_1p32V_m40C: -0.15975 ns, u_regs/irq_status[2]$_DFF_PN0_/Q to u_regs/irq$_DFF_PN0_/D
   FAIL  gatesim      0 of 22 items passed, 460 s
           fail synth/test=workload: fails from seed3, ones: %Error: engine_bm.sv:297: Assertion failed in
           bchd_tb.dut.u_u_engine0.u_bm.syndromes_held

The structure and crossing failures were faults of the configuration. The unread AXI4-Lite inputs (address bits 1:0,
the protection type, write data above bit 3 and the upper strobes) and the constant OKAY responses are now listed
under ``[[allow]]`` with their reasons, and the crossing entry for shift mode, which the command does not search, is
removed. Both checks pass with the change (below), though not yet in a full run.

The gate-simulation failure comes from the random and all-ones starts that the command forces. The top's reset
pipeline holds the engines' reset high for the first cycles, and the engine's assertion checks state that no reset
has set yet. In the RTL runs every register starts unknown and the assertion stays quiet.

The run took 31 minutes, 30 of them in DRC, and ended:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 730 s
   PASS  drc          3 of 3 items passed, 1823 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail bchd_engine: build/signoff/bchd_engine/report.json says FAIL
   SIGNOFF FAIL bchd (not signed off): 24 passed; failed: gatesim, structure, crossings, slack, electrical, levels

DRC and LVS pass on the whole block, with the engines as black boxes checked in the engine's run, and routing,
antennas, IR, power (62.8 mW), clocks, coverage, the bench and the mutants pass. ``levels`` fails because the engine's
run fails. After the configuration fix, ``--only structure,crossings`` (in a separate out folder) passes both checks.
The run added the top's figures to ``runs/signoff.csv``.

Project checks
--------------

=============================  ==========================================================================  ======
Check                          Result                                                                      Status
=============================  ==========================================================================  ======
``check-flat``                 func slow setup -1.401 ns (the engine path), hold -0.152 ns; func fast      FAIL
                               hold -0.160 ns; shift slow setup +3.007 ns, hold -0.152 ns
``check-ir``                   engine VDD 0.070%, VSS 0.804%; top VDD 0.097%, VSS 0.146%; together 0.950%  PASS
``check-final-engine``         utilization 52.3% with scan flops, halos, pins, macros, scan cells          PASS
``check-final-top``            channels 12.96 um, band, pins, macros, 2,273 scan flops                     PASS
``scan-sim``                   engine chains 1,139 and 1,140; top chains 0 to 9 through the engines        PASS
``check-withdrawn-final``      every final netlist, database, GDS and view                                 PASS
=============================  ==========================================================================  ======

Flat timing read the sign-off runs' netlists and parasitics, with each engine copy's parasitics under its instance.
It shows the engines' registers 0.05 to 0.30 ns ahead of the top's mean at the slow corner, and ``axi_clk``'s
registers 0.11 ns behind ``clk``'s. The IR check feeds each level only where the chip's TopMetal2 straps would
cross its TopMetal1 straps, with the power of the sign-off run. At the top the engines are abstracts, so the drop
inside them is taken from the engine's check and added.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was started on a clean clone and restarted three times as the flow's faults above were fixed
(last at ``4d35aca``). At the time of this record it had finished the engine and was routing the top. The engine's
run there ended ``SIGNOFF FAIL bchd_engine (not signed off): 25 passed; failed: slack, clocks, electrical, record``.
Its misses were:

* setup -1.333 ns on the same bank read path
* one register clock pin at 174 ps against 150 ps at the typical corner
* six bank inputs up to 0.70 ns against 0.595 ns and six loads up to 345 fF
* no ``runs/signoff.csv`` row at that commit

All of the engine's ports have buffers in that build. The top of that rebuild was placed, clock-tree built, repaired
and routed without overflow, with 50 antenna violations after detailed routing and none after the ECO's three rounds.
The ECO then read setup +0.029 ns, hold -0.152 ns and 99 slew and load misses. At the time of this record it was
routing again after its timing repair, which at that commit was still on for the top and did not crash at four
threads. The top's sign-off run from that checkout has not been made.
