r15: release 1.3, a metal-only ECO of the top
=============================================

Release 1.3 changes one rule at the top: an uncorrectable sector no longer raises ``out_refresh`` or
``IRQ_STATUS`` bit 1 (review item R20). The change is a metal-only ECO of release 1.2's routed top. It wires one
spare mux that release 1.2 already holds, and no cell is added, removed, moved or resized, so a chip taped out with
release 1.2 needs new metal and via masks only. The RTL, the top testbench and the interface specification stay
release 1.2's in the repository, and their changes are patches in ``eco/`` that make applies to a copy under
``build/bchd_eco1/src``. ``bchd_engine`` does not change.

This run started from a fresh clone of ``c5dea05`` with an empty build folder, at eight threads. ``make signoff``
now rebuilds release 1.2's two levels as before, then runs the ECO stage on the routed top and signs off the result
as ``bchd_eco1``. A first run of the same commit, started earlier on 2026-12-22, was lost before its end when its
build machine was replaced (its build folder went with it). Every figure here is from the second run, on the new
machine, which is the run of record.

=========================================  ==========  ===================  ======================================
Step                                       Start       End                  Result
=========================================  ==========  ===================  ======================================
``make signoff THREADS=8``                 19:21       21:02 (101 min)      "signoff: all steps passed", exit 0
engine built to GDS and views              19:21       19:38 (17 min)
``make signoff-engine``                    19:38       19:46 (8 min)        SIGNOFF PASS, 30 passed
top built to GDS                           19:46       19:59 (13 min)
``make signoff-top``                       19:59       20:21 (22 min)       SIGNOFF PASS, 31 passed
``make checks``, ``make scan-sim``         20:21       20:25                PASS
ECO stage, patched copy, synthesis, GDS    20:25       20:28 (3 min)        ECO stage about 2 min
``make signoff-eco1``                      20:28       20:54 (26 min)       SIGNOFF PASS, 32 passed
``make handoff-eco1``                      20:28       20:29                16 files, withdrawn macro named in none
``signoff run --release``, ``bchd_eco1``   20:28       20:54 (26 min)       SIGNOFF PASS, 32 passed
``make checks-eco1``, ``scan-sim-eco1``    20:54       20:58                PASS
``make eco1-on-release12``                 20:58       21:02                PASS: the patched bench misses
                                                                            ``out_refresh`` in 10 of 16 RTL runs
                                                                            and 10 of 12 runs on each netlist
``check-gds-layers-selftest``              21:02       21:02                PASS (planted Activ box caught)
=========================================  ==========  ===================  ======================================

Times are UTC on 2026-12-22. The hand-off views and the release run of ``bchd_eco1`` started beside the build as
soon as the ECO's database existed, the release run with its own out folder and four jobs. Release 1.2's two levels
came out with every sign-off figure equal to r14's, as ``runs/signoff.csv`` rounds them (the record check passed at
all three levels against the csv). The ECO stage's report names the same spare, cut ties and touched nets as a
development build of the same scripts earlier in the day, and ``make eco1-picture`` on this run's database drew the
committed close-up byte for byte. The first, lost run had passed every step that it finished, up to the project's
checks of the ECO'd top.

The change
----------

The ring decides the refresh flag when its write port takes a status record, and writes it into bit 17 of the ring
entry, next to the uncorrectable bit in bit 16. The two bits are registered in the same cycle (synthesis names the
flops after the ring's outputs, ``u_ring/event_refresh`` and ``u_ring/event_uncorrectable``), so the D pin of the
uncorrectable flop carries the record's uncorrectable bit. Release 1.2's flag F is ``threshold != 0 &&
(uncorrectable || count >= threshold)``, and release 1.3's is ``threshold != 0 && !uncorrectable && count >=
threshold``, which equals ``F && !uncorrectable``. A MUX2 does that in one cell: select on the uncorrectable bit,
the old flag on A0, and A1 left on its tie-low cell. The sign-off command's equivalence check proves the ECO's
netlist equal to the patched RTL synthesised as the top is, and its RTL comparison proves it against the patched
RTL itself.

The ECO stage (``flow/bchd/eco1.tcl`` with the procedures in ``flow/lib/spare_eco.tcl``, ``make eco1``) reads
release 1.2's routed database with the parasitics of its final stage, finds both registers by their RTL names,
takes the nearest free MUX2 spare, cuts its two inputs off their tie net, connects them, moves the flag register's D
pin to a new net from the mux, destroys the touched nets' wires and routes them by incremental global route and
detailed route. It writes the database, DEF, both netlists, SDC, the three corners' SPEF and, as the top's flow
does, a GDS streamed from the DEF. Every instance keeps its master, place, orientation and status, and the stage
fails otherwise. The stage's report (``eco1_report.txt``), followed by the spare check's lines from its log:

.. code-block:: text

   time: reading the database and parasitics               8.7 s
   refresh flag register u_ring/event_refresh$_DFF_P_, D on u_ring/net7666
   uncorrectable register u_ring/event_uncorrectable$_DFF_P_, D on u_ring/net6338
   before: worst setup 0.722 ns, worst hold 0.013 ns
   time: timing before                                     1.5 s
   spare spare_regs_axi_2_mux0 (sg13g2_mux2_1) at 122.4 um from the flag register's D
   162 clock-tree nets keep their wires and rules
   time: edits and incremental global route                0.7 s
   time: detailed route                                   77.0 s
   0 antenna violations
   cut tie: spare_regs_axi_2_mux0/A0 from spare_regs_axi_2_low3 (spare_regs_axi_2_tie3)
   cut tie: spare_regs_axi_2_mux0/S from spare_regs_axi_2_low3 (spare_regs_axi_2_tie3)
   touched net: spare_regs_axi_2_low3
   touched net: u_ring/net7666
   touched net: u_ring/net6338
   touched net: eco1_refresh_flag
   cells: 56701 instances, unchanged in master, place, orientation and status
   time: writing the database, DEF and netlists           13.1 s
   time: extraction                                       14.4 s
   after: worst setup 0.722 ns, worst hold 0.013 ns
   spares: spare_regs_axi_2_mux0/A0 is not on its group's tie
   spares: spare_regs_axi_2_mux0/S is not on its group's tie
   spares: 17 groups of 25 cells checked, 2 faults
   eco: spare check reports exactly the 2 pins that the ECO took off their ties

The nearest free MUX2 belongs to one of the register block's ``axi_clk`` groups, 122 um from the flag register,
nearer than the ring's own groups. A combinational spare serves any clock, so its group's clock does not matter.
The flow's spare group check, given the spares that the ECO used, reports exactly the two cut inputs and nothing
else.

Timing of the changed path
--------------------------

The path into the flag register's D pin, from the ECO stage's own timing on the flow's extracted wires, before the
change (release 1.2's parasitics) and after it (the ECO's):

=====================================  ==================  ==================
Check                                  Before              After
=====================================  ==================  ==================
setup, slow corner                     +1.529 ns           +1.009 ns
hold, fast corner                      +0.411 ns           +0.572 ns
=====================================  ==================  ==================

The mux and the 122 um of new wire add 0.49 ns at the slow corner, and the path keeps a full nanosecond of slack.
Its start is the distributor's ``tag_write`` flop, through the ring's write arbitration and the count comparison.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 62 s
   PASS  frozen       4 of 4 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 564 s
   PASS  gatesim      24 of 24 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 1550 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bchd_eco1: 32 passed; not applicable: rebuilt, faults

The frozen check counted no cell added, removed, resized or moved and four nets rerouted, and found release 1.2's base
layers, ports, pins and outline unchanged. The goals hold the placed cells at release 1.2's 15,743 and the rerouted
nets at the four that the ECO touches. The record check compared the run with the ``bchd_eco1`` rows of
``runs/signoff.csv``, which a development build of the same flow had written. The bench and gate-level simulation
ran the patched bench's twelve runs (the refresh cases inside run ``test=errors``) on the patched RTL, its
synthesised netlist and the ECO's netlist. Mutants were drawn from the patched RTL as for ``bchd``: 27 of 30 and 19
of 20 caught, with the same three survivors as release 1.2's top. None of the draws fell on the changed line. Six
hand-made mutants of that line and of the refresh decision (the uncorrectable term dropped, ``>`` for ``>=``,
``IRQ_STATUS`` bit 1 by the old rule, the zero-threshold term dropped, the threshold read at egress or at dispatch)
each failed ``test=refresh_rule`` in the project's bench on scratch copies.

The top before and after the ECO, from the sign-off runs of ``bchd`` and ``bchd_eco1`` in this build, and the
project's checks:

=======================================  =========================  =========================
Figure                                   ``bchd`` (release 1.2)     ``bchd_eco1`` (release 1.3)
=======================================  =========================  =========================
setup slack, slow corner                 +0.710 ns                  +0.710 ns
hold slack, fast corner                  +0.015 ns                  +0.015 ns
hold slack, slow corner                  +0.089 ns                  +0.089 ns
power, sign-off workload                 67.515 mW                  67.515 mW
placed cells                             15,743                     15,743
routed wire                              1,402,941 um               1,403,302 um
flat setup, slow (``check-flat``)        +0.558 ns                  +0.558 ns
flat hold, fast and slow                 +0.015 ns, +0.072 ns       +0.015 ns, +0.072 ns
IR drop, block together (``check-ir``)   0.349% VDD, 0.237% VSS     0.349% VDD, 0.237% VSS
=======================================  =========================  =========================

The worst paths of the top are elsewhere, so its worst slacks do not move. The changed path's own slack is in the
table above. Power rose by 0.002 mW. The 361 um of new wire is the mux's detour: the spare lies 122 um from the
register, and the old flag and the uncorrectable bit both run out to it and back.
``make checks-eco1`` (final floorplan, withdrawn macro, IR drop, flat timing in both modes at both corners, cells and
the GDS layer comparison) and ``make scan-sim-eco1`` (the shift through all ten chains of the ECO's netlist) passed.

Changed masks
-------------

The sign-off command's frozen check gives cells and rerouted nets but not layers, so the project's by-layer GDS
comparison (``scripts/gds_layers.py``, in ``make checks-eco1``) compares release 1.2's top GDS with the ECO's, cell
by cell, each cell's own shapes and instances. Only the top cell changed, in its own wires and in the via cells it
places. A planted box on Activ makes it fail (``make check-gds-layers-selftest``).

.. code-block:: text

   INFO changed Metal1 8/0 in bchd (instances of VIA_Via1_XY)
   INFO changed Metal2 10/0 in bchd (instances of VIA_Via1_XY), bchd (instances of VIA_Via2_YX), bchd (shapes)
   INFO changed Via1 19/0 in bchd (instances of VIA_Via1_XY)
   INFO changed Via2 29/0 in bchd (instances of VIA_Via2_YX)
   INFO changed Metal3 30/0 in bchd (instances of VIA_Via2_YX), bchd (instances of VIA_Via3_XY), bchd (shapes)
   INFO changed Via3 49/0 in bchd (instances of VIA_Via3_XY)
   INFO changed Metal4 50/0 in bchd (instances of VIA_Via3_XY), bchd (instances of VIA_Via4_YX), bchd (shapes)
   INFO changed Via4 66/0 in bchd (instances of VIA_Via4_YX)
   INFO changed Metal5 67/0 in bchd (instances of VIA_Via4_YX), bchd (shapes)
   INFO masks changed: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   gds-layers: all passed, metal and via masks only

Nine of the thirteen metal and via masks change: Metal1 to Metal5 and Via1 to Via4. Metal1 changes only through
the landing pads of new Via1 cuts. TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are unchanged. The
uncorrectable bit's net reached the ring SRAM on Metal5 in release 1.2, and the ECO rerouted the whole of each
touched net, so Metal5 and Via4 change as well. Keeping the untouched part of each wire and adding only the new
branches would have left fewer masks, but the flow does not do that.

Traps met
---------

- Synthesis names each of the two flops after the output port it drives, so the RTL name ``write_data[17]`` is
  not in the netlist. The stage looks each register up by its RTL name and by the output's name, and fails unless
  exactly one flop matches.
- ``report_checks`` writes past ``with_output_to_variable``, so the stage's first run wrote an empty path report.
  The reports now go to a file of their own by the command's ``>>`` redirection.
- The sign-off bench takes at most twelve runs, and the patched design listed thirteen (the design check failed on a
  development build). The refresh cases now also run after the error cases in run ``test=errors``, and
  ``test=refresh_rule`` stays as a run of its own for ``make eco1-bench``.
- Release 1.2's bench fails on the ECO's netlist. A sign-off run of the development build with the patched RTL but
  the unpatched bench failed its power and IR checks, because their workload run saw an uncorrectable sector leave
  without ``out_refresh``. That is the change itself.
- Moving the threshold sweep and the core-reset window to correctable records, which can still raise refresh,
  first cut the malformed frames in runs ``ordering``, ``axi_reset`` and ``core_reset``. The patched bench finds a
  malformed record's write edge by ``IRQ_STATUS`` bit 0 instead, and each run now sends at least as many malformed
  frames as release 1.2's bench (29 against 17, 37 against 24, 52 against 51).

Not run
-------

- The long ``corrected`` bench run, as before.
- The stricter antenna deck was not run on the ECO's GDS. The sign-off command's antenna check passed, and the
  ECO stage's own ``check_antennas`` found no violation.
- ``make eco1-bench`` (the patched bench with the buffer monitor) is not part of ``make signoff``. It ran on its own
  in a development build from ``c5dea05``'s files on 2026-12-22, 19:27-19:53 UTC at a lower priority beside the
  release build: all thirteen runs, ``test=refresh_rule`` included, passed on the patched RTL with the monitor
  (33.6 s of runs; the rest is the Verilator build at two jobs).
- The stage has no antenna or timing repair of its own: it stops on an antenna violation, and a fix would have to
  use metal or further spares. None was needed.
