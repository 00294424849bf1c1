r13: spare cells
================

This run is the first build with spare cells in both levels. It started from a fresh clone of ``fdc852f`` with an
empty build folder, ``make signoff THREADS=8``, at 05:24 UTC on 2026-12-22. No RTL file changed since release 1.1
(r12). The flow now puts down 18 spare groups in the engine and 17 at the top after global placement, as the design
plan's spare cells section derives, and checks them at every later stage.

Every check of the sign-off command passed at both levels but one, ``record``. The spares move the cell area and the
power past 2% of the figures that r12 recorded, so the record failed as it should. The record was then renewed from
this build, and release 1.2 (r14) was built again from a clean checkout of the commit that holds the renewed record.

The engine
----------

The spares went in as planned and the engine's timing closed with more room than in r12:

.. code-block:: text

   spares: 18 groups, 450 cells, 6009 um2
   spares: unit buffer within 343 um of a group (reach 400 um)
   scan: chain 0 on clk, 1157 flops
   scan: chain 1 on clk, 1158 flops
   eco: before repair, setup -0.062 ns, hold 0.051 ns, 1 slew and load misses from the extracted wires
   eco: after round 2, in the session that routed, setup 0.050 ns, hold 0.039 ns, 0 slew and load misses ...

   PASS  lvs          10 of 10 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1438 s
   FAIL  record       13 of 15 items passed, 0 s
           fail cell_area_um2: 3.5471e+05, recorded as 3.4734e+05 (within 6.95e+03)
           fail power_mw: 12.441, recorded as 11.804 (within 0.236)
   figures: ... cell_area_um2=3.5471e+05 wire_length_um=1.2259e+06 power_mw=12.441 period_ns=8.695
            setup_slack_ns=0.34825 hold_slack_ns=0.036685 timed_endpoints=11879
   SIGNOFF FAIL bchd_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The release run (``--release``, own out folder, beside the build) gave the same verdict. Equivalence, the RTL
comparison, the structure check, gate-level simulation, LVS and DRC accepted the spares as inserted, with no entry in
the configuration. The 36 spare flops are on the two chains (18 more flops on each).

The power rose by 0.64 mW. From the sign-off run's per-instance power, the spare flops take 0.18 mW and the clock
tree 0.53 mW more than in r12 (658 tree cells against 637, the 21 new ones all ``sg13g2_buf_16`` leaves that reach
the groups), while the rest of the logic lost 0.07 mW. The cell area grew by 7,366 um2, of which 6,009 um2 are the
spares and the rest the larger tree and repair.

The 90 tie nets of the engine's groups were read from the final DEF: every one runs on Metal1 to Metal3 with exactly
one Via1 for each of its 738 pins, and eight also cross on Metal4. So every tied input can be freed by cutting its
own Via1 or Metal2 stub.

The top
-------

The top's 17 groups went in as planned, and every cell of its control units lies within 364 um of a group (the
reorder control is the farthest). Before repair, the ECO read setup +0.722 ns, hold +0.012 ns and no slew or load
miss from the extracted wires, so no repair round ran and no hold delay cell went in (r12's ECO put in 53).
Only its antenna step changed the routing.

.. code-block:: text

   spares: 17 groups, 425 cells, 5675 um2
   spares: unit reorder within 364 um of a group (reach 400 um)

   SIGNOFF FAIL bchd (not signed off): 29 passed; failed: levels, record

The record check failed on the cell area (303,980 um2 against r12's 297,195), the power (67.515 mW against 64.23)
and the setup slack (+0.710 ns against +0.448). The ``levels`` check failed only because it reads the engine's
report, whose record had failed. Every other check passed: hold +0.015 ns at the fast corner and +0.089 ns at the
slow one, slew and load clean, IR drop 0.162%, DRC and LVS of the whole block with the engines as checked blocks,
gate-level simulation, coverage and mutants. The top holds 15,743 placed cells, 15,318 without its spares. Its power
rose by 3.29 mW, of which the four engines' own rise (0.64 mW each in the engine's run) explains 2.55 mW. The rest
(0.73 mW) was not broken down by instance.

Once the record had been renewed from this build (commit ``1457526``), the engine's sign-off run and its release run were
repeated on the same build, each in its own out folder: SIGNOFF PASS both, 30 passed. Those two verdicts read the
record renewed from this very build, so their record check is not independent. The same two runs of the top were
started but their verdicts were never read: the build machine was replaced before they ended, and this build, the
engine's release run logs and the metal-only trial's scratch files went with it. The release run, r14, was built
again from a clean checkout of ``1457526`` and judged against this run's figures.

The project's checks
--------------------

``make signoff`` went on to the project's checks after the two sign-off runs, and every one passed:

- ``check-flat``: setup +0.558 ns at the slow corner; hold +0.072 ns at the slow corner and +0.015 ns at the fast
  one in the functional mode, +0.015 ns at the fast corner in the shift mode.
- ``check-ir``: pass at both levels and together.
- ``check-final-engine``: utilization 52.3% without the spares and 52.8% with them (with scan flops, before
  repair), inside the 52% +-2 window; 56.8% and 57.3% placed.
- ``check-final-top``: channels 11.52 um, with no cell inside.
- ``check-cells``: the whole block holds 94,867 placed cells, 92,642 without spares (113% of the 82,000 estimate);
  the engine 19,781 (19,331 without), the top 15,743 (15,318 without).
- ``check-withdrawn-final``: clean.
- ``scan-sim``: pass on both final netlists, the engine's two chains with 1,157 and 1,158 flops, the top's eight
  chains through the engines and two of its own.

``make handoff`` on this build collected 32 files, each clean of the withdrawn macro.

The new checks were seen to fail on bad inputs. ``check-cells`` and ``check-final-engine`` run on r12's final
databases, which hold no spares, failed with ``FAIL bchd_engine/spares: 0 spare cells``, ``FAIL bchd/spares: 0 spare
cells`` and ``FAIL spares: 0 spare cells of 0 um2``. The flow's own group check, run on a copy of the top's placed
database with one spare NAND resized, one NOR set from FIRM to PLACED, one XOR input taken off its tie and one
inverter removed, found all four (``spares: 17 groups of 25 cells checked, 4 faults``). It passed on the unchanged
copy.

Before this build, the sign-off command's logic checks were tried on a scratch copy of r12's engine with one group
added by hand and its two flops put at the head of a chain: equivalence, the RTL comparison, the structure check and
gate-level simulation passed. That copy's electrical check failed, as expected, on the hand-made wiring (a reset net
left at a fanout of 10 and the chain's input port without its buffer), which the flow does not produce.

The metal-only trial
--------------------

On a scratch copy of this build's routed engine (the copy came from a build of the same commit at four threads, and
its final DEF and netlist are byte for byte those of this run), the spare buffer ``spare_bm_2_buf0`` was wired by
metal alone in front of the D pin of ``u_bm/moved[0]$_DFF_PN0_``, 6.5 um away. Its input left the tie net
``spare_bm_2_low4`` for ``u_bm/moved_in[0]``, and the register's D moved to a new net driven by the buffer, which
keeps the logic function. The session read the database and the flow's constraints, ran ``global_route
-start_incremental``, made the edits, destroyed the three touched nets' wires, ran ``global_route
-end_incremental`` and ``detailed_route``, and wrote the database, DEF, netlist and a GDS streamed as the flow does.

=================================================  ============
Step                                               Time
=================================================  ============
reading, timing set-up, choice of the register     14 s
edits and incremental global route                 1.3 s
detailed route                                     509 s
writing the database, DEF and netlist              2.3 s
GDS                                                8 s
=================================================  ============

The DEFs differ in four nets only (the three touched and one neighbouring tie net, which the router moved without
changing its length), and the routed length grew by 4.02 um. Every one of the 59,808 instances kept its master,
place, orientation and status. A scratch sign-off configuration, a copy of the engine's with this table added, was
run with ``--only frozen,equiv,rtl,routing,antenna,slack,electrical,drc,lvs``:

.. code-block:: text

   [frozen]
   start = "<the unpatched copy>"
   keep = ["base_layers", "ports", "pins", "outline"]

   PASS  frozen       4 of 4 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  rtl          6 of 6 items passed, 728 s
   PASS  routing      6 of 6 items passed, 263 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  slack        36 of 36 items passed, 91 s
   PASS  electrical   19 of 19 items passed, 89 s
   PASS  lvs          10 of 10 items passed, 434 s
   PASS  drc          3 of 3 items passed, 1235 s
   SIGNOFF PARTIAL eco_trial (not signed off): 9 passed; not run: ...

The frozen check counted no cell added, removed, resized or moved and four nets rerouted. Setup and hold stayed at
+0.348 and +0.037 ns. The trial was not run through gate-level simulation, power, IR drop or the project's checks.

Traps met on the way:

- With no edit at all, ``detailed_route`` on a routed engine found 84 spacing markers in its first pass, all between
  clock-tree nets and their neighbours under the tree's double-spacing rules (``CTS_NDR_*``), and rerouted 54 nets
  that nobody touched. In a dry run on r12's engine one of them then broke an antenna rule (ratio 211 against 200
  on Metal4). Taking the rules off for the routing step alone made the router rewrite all 68 tree nets with default
  wires, so the trial kept a copy of each tree net's wire and put wire and rule back after routing. The router then
  touched four nets. New wires near the tree keep only the LEF's spacing, which is what sign-off checks them against.
- A new net named after the register kept the database's escape characters, and the SPEF that sign-off wrote from
  it could not be read (STA-1670), so slack and electrical could not run. A plain name (``spare_bm_2_buf0_out``)
  fixed it.
- The spare and its tie net are dont_touch, and a dont_touch cell or net takes no new connection (ODB-0369,
  ODB-0372). The trial cleared the flag for the edit and set it again afterwards.
- The flow's group check reports a used spare as untied (``spare_bm_2_buf0/A is not on its group's tie``). A later
  stage of the flow would stop on such a database, so an ECO that runs through the flow must first tell the check
  which spares it used.

Not run in this record: the long ``corrected`` bench run, the top's release run on the first pass, and the
sign-off command's gate-level simulation, power, IR drop and the project's checks on the trial's patched copy. The
trial's scripts were scratch files and are not in the repository.
