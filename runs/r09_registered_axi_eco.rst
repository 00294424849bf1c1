r09: registered AXI4-Lite outputs, repair limits and the incremental ECO
========================================================================

These were working builds in the project's own checkout, at eight threads, between ``47a0be9`` and the release
commit, each from synthesis with the flow of its commit. They decided the changes that went into release 1.0 (r10).
No clean checkout was used, and no run went through ``make signoff``.

Changes
-------

* ``47a0be9`` places the pins from the committed pin-order files, buffers every net whose estimate passes 700 um
  (derived in the plan, under Repair limits), and gives an input that drives nothing no buffer.
* ``b19f1f6`` drives every AXI4-Lite output and ``irq`` from an ``axi_clk`` register and delays the core reset by
  three ``clk`` cycles, so that the slave closes before any core register enters reset. The bench follows the new
  timing.
* ``bb4373c`` and the release commit rebuild the ECO: repair from the extracted wires between the start and end of
  incremental global routing, and detailed routing of the changed nets only.

Trials before the RTL change
----------------------------

An engine build at four threads with the 700 um limit, extracted by the ECO's own script at the routed stage, read
setup +0.20 ns and hold +0.01 ns, with no slew or load miss. r08's two loads (316 fF and 306 fF) were gone. A top
build on r08's engine views and RTL read setup -1.077 ns after its ECO, on the old path from ``core_settled`` to the
ready outputs, and had two slew misses left: ``u_egress/_1033_`` (``nor3_1``) drove 146 fF over about 700 um to
2.81 ns against 2.51 ns, and ``A_DIN[2]`` of reorder bank 3 read 0.64 ns against 0.60 ns.

The engine
----------

The engine's ECO repaired on the extracted wires without a crash:

.. code-block:: text

   eco: before repair, setup 0.119 ns, hold 0.041 ns, 1 slew and load misses from the extracted wires
   [INFO RSZ-0039] Resized 1 instances.
   eco: 4 nets changed by repair are routed again
   eco: after round 1, setup -0.146 ns, hold 0.045 ns, 1 slew and load misses from the extracted wires

The -0.146 ns came from an extraction in the same session as the detailed routing. A fresh session that read the
same database measured +0.113 ns, and the sign-off command +0.189 ns at the same clock-gate enable
(``u_chien/u_search_gate``). The ECO now judges the routed result in a second round in a session of its own.

The sign-off command on that database passed 28 checks, with setup +0.189 ns and hold +0.044 ns. It failed on:

.. code-block:: text

   FAIL  electrical   15 of 20 items passed, 1058 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer/u_bank0/u_macro/B_ADDR[2] 0.8054 ns (at most 0.5952)
   FAIL  record       14 of 15 items passed, 0 s
           fail cell_area_um2: 3.4733e+05, recorded as 3.4044e+05 (within 6.81e+03)

The driver of ``B_ADDR[2]`` was a repair buffer (``sg13g2_buf_2``) 330 um south of the pin, with 205 fF of routed
wire round bank 1. Repair inside the ECO found the miss on the extracted wires, but judged its own fix by the
straight-line estimate and changed nothing. The ECO now gives such drivers the strongest cell of their kind up to
drive 8. On a copy of the routed engine at four threads it made the buffer ``sg13g2_buf_8``, routed five nets again,
and left no slew or load miss. The figures of the record were renewed from this build.

The top
-------

Without the reset fence, placement stopped in scan stitching:

.. code-block:: text

   FAILED: synchronizer stage u_reset/u_core_sync/sync_stage\[0\]$_DFF_PN0_ drives no scan flop's D

The core synchronizer's output now closes the ready registers at the west edge, so the placer pulled its second
stage away from the first, and repair buffered the wire between them. The fence came back, with that reason.

The routed top had no overflow, and its extracted wires read setup +0.661 ns and no slew or load miss. Hold read
-0.133 ns at the slow corner, from ``u_engine0/stat_slot[3]`` into ``u_ring/near_record[3]``, where the global routes
had given +0.04 ns after hold repair with a 0.1 ns margin. Hold repair in the ECO stopped each time:

.. code-block:: text

   [INFO RSZ-0046] Found 115 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regs/_2382_/Y' and net 'u_regs/_0855_'
                    at grid (507600, 320400): found route to 1 pins, expected 2

Three arrangements were tried on copies of the routed top: repair inside incremental global routing with changed
nets estimated from placement, repair before incremental routing started, and a full placement estimate with the
extracted SPEF read over it. Each stopped on the same line. The resizer builds the tree of a net that hold repair has
split from the net's stored global route whenever the database holds guides. The top therefore meets hold before
routing with a margin of 0.3 ns, derived from this difference, and its ECO leaves hold alone. The release build
(r10) found that margin too wide for repair, and the top's ECO now inserts delay cells by script.

The pin-access crash of r07 did not recur. It came from detailed routing that had run earlier in the same session:
the router's pin access still held cells that repair then removed, and failed in ``genInstRowPattern`` once a
neighbour in the row moved. The instance it failed on was not recorded.

Before and after
----------------

======================  ==================  ===========================================
Figure                  r08 (88223f7)       r09
======================  ==================  ===========================================
Engine setup, sign-off  +0.231 ns           +0.189 ns
Engine hold, sign-off   +0.045 ns           +0.044 ns
Engine loads            316 fF, 306 fF      none over (sign-off)
Engine slews            none over           bank 0 ``B_ADDR[2]`` 0.805 ns, fixed by the ECO
Top setup, extracted    -0.087 ns           +0.661 ns (flow's extraction)
Top hold, extracted     -0.032 ns (fast)    -0.133 ns (slow)
Top slew and load       8 pins over         none (flow's extraction)
======================  ==================  ===========================================

Not run here: the top's sign-off command, flat timing, the IR check and the scan simulation. They ran on the release
build (r10).
