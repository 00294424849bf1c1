r16 and r17: sign-off times scan_en in shift mode
=================================================

Up to r15 no sign-off run timed a path from ``scan_en``. Both modes held it by case analysis at both levels and in
``bchd_eco1``: ``func.sdc`` at 0 and ``shift.sdc`` at 1. The flat timing check reads the same files, so it did not
time it either. Only the place-and-route constraints (``flow.sdc``) gave it a delay, four ``clk`` cycles at the top
and one in the engine, and no record quoted that path. In scan test ``scan_en`` falls after the last shift edge and
rises after the capture edge, and the tester runs both edges at the shift period, so its settle time into every scan
flop's select pin is a real figure of the shift mode.

The fix leaves ``scan_en`` free in ``shift.sdc`` at both levels. It keeps the 10 ns budget that the shared file
gives the test pins (the engine gives it to every input), so every path from it is timed in one 40 ns cycle with
30 ns left after the budget, at both corners and in both the sign-off runs and the flat check. No multicycle or
false path is added. ``shift.sdc`` is not read by the flow, and ``flow.sdc`` changed in its comments only, so the
layouts are r15's.

r16: development build
----------------------

A clean clone of ``a2a3286`` with an empty build folder, ``make signoff THREADS=8``, 04:45 to 08:32 UTC on
2026-12-23, ending in "signoff: FAIL".
The layouts came out with every slack, area, power and wire figure equal to r15's. The sign-off runs failed as
follows:

.. code-block:: text

   FAIL  record       13 of 15 items passed, 0 s
           fail exceptions: 4, recorded as 5 (within 0.02)
           fail timed_endpoints: 14194, recorded as 11879 (within 238)
   SIGNOFF FAIL bchd_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

   FAIL  crossings    5 of 6 items passed, 96 s
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to
           u_reset.u_axi_sync.sync_stage[0] (clk), rst_n (asynchronous) to u_reset.u_core_sync.sync_stage[0] (clk).
   FAIL  record       17 of 19 items passed, 0 s
           fail exceptions: 6, recorded as 7 (within 0.02)
           fail timed_endpoints: 13484, recorded as 11169 (within 223)
   SIGNOFF FAIL bchd (not signed off): 28 passed; failed: crossings, levels, record; not applicable: frozen, rebuilt, faults

``bchd_eco1`` failed the same three checks (29 passed). Every other step passed: the project's checks and the scan
shift on both tops, ``make eco1-on-release12`` and the GDS-layer self-test. The record failures are the change itself: one case analysis fewer, and
the select pins of the scan flops now timed. The crossings failure is new in shift mode. With ``scan_en`` free the
capture path from each reset pin through the scan mux into the first stage of its synchronizer is live there too,
and the reset entries named only ``func``. The levels failure at the top reads the engine's verdict.

Fixes after r16:

- The two reset entries in ``signoff/bchd.toml`` and ``signoff/bchd_eco1.toml`` name both modes. ``signoff run
  --only crossings`` on r16's top and ECO'd top: 6 of 6 passed.
- The record was renewed by ``signoff run --only timing --record`` on r16's databases at each level, in a clone of its
  own beside r16's build. Only ``exceptions`` and ``timed_endpoints`` moved. Every slack is unchanged, since the worst
  paths of both levels are functional.
- ``scripts/flat_timing.tcl`` reports, in shift mode, the worst setup and hold slack from ``scan_en`` and the settle
  time before the capture edge that follows from it, and stops when no path from ``scan_en`` is timed. With the case
  analysis put back into a scratch copy of the top's ``shift.sdc`` it failed on r16's netlists with ``FAIL run: no
  setup path from scan_en``.

r17: the run of record
----------------------

A clean clone of ``9745e4b`` with an empty build folder, ``make signoff THREADS=8``, from 07:22 UTC on 2026-12-23.
Times below are from the build's file dates.

=========================================  ==========  ===================  ======================================
Step                                       Start       End                  Result
=========================================  ==========  ===================  ======================================
engine built to GDS and views              07:22       08:03 (41 min)
``make signoff-engine``                    08:03       08:22 (19 min)       SIGNOFF PASS, 30 passed
top built to GDS                           08:23       08:58 (35 min)
``make signoff-top``                       08:58       09:48 (50 min)       SIGNOFF PASS, 31 passed
``make checks``, ``make scan-sim``         09:48       10:01 (13 min)       PASS
ECO stage, then ``make signoff-eco1``      10:01       11:00 (59 min)       SIGNOFF PASS, 32 passed
checks, scan shift and release 1.2 run     11:00       11:16 (16 min)       PASS, "signoff: all steps passed"
=========================================  ==========  ===================  ======================================

The engine and top layouts came out with every sign-off figure equal to r15's and r16's, and the record check passed
at both levels against the renewed csv. The ECO stage reported the same spare, cut ties, touched
nets and worst slacks as r15 (``spare_regs_axi_2_mux0`` at 122.4 um, four nets, 56,701 instances unchanged), and
``bchd_eco1`` passed with crossings, slack and record as above. ``make checks-eco1`` (the same masks changed,
Metal1 to Metal5 and Via1 to Via4), ``scan-sim-eco1``, ``make eco1-on-release12`` (10 of 16, 12 and 12 runs miss
``out_refresh`` on release 1.2) and the GDS-layer self-test passed. The make ended 11:16 UTC, 234 minutes. The top's DRC took 3,032 s of its sign-off run, against about 1,550 s in
r15. The first hour of the build shared the machine with the end of r16 and with a CI lane run at a lower priority,
so its stage times are longer than r15's.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 91 s
   PASS  slack        36 of 36 items passed, 91 s
   PASS  clocks       16 of 16 items passed, 128 s
   PASS  exceptions   3 of 3 items passed, 130 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bchd: 31 passed; not applicable: frozen, rebuilt, faults

``make checks`` passed: flat timing in both modes at both corners (func: setup +0.558 ns slow, hold +0.072 ns slow
and +0.015 ns fast; shift: setup +2.525 ns slow, hold +0.015 ns fast, the worst shift setup path being ``rst_n``'s
4 ns bound), IR drop from the chip's straps (0.349% of VDD and 0.237% of VSS together), the final floorplan, cells
and the withdrawn macro.

Paths from scan_en
------------------

The worst paths from ``scan_en`` in shift mode, the same in r16 and r17. The sign-off runs time the top with the
engines by their Liberty views, so their path ends at the engine's pin. The flat check follows it into the engine's
flops.

=============================================  ===============  ==========  ===========================================
Run, corner                                    Check            Slack       Endpoint
=============================================  ===============  ==========  ===========================================
``bchd_engine`` sign-off, slow                 setup            +24.767 ns  ``u_bm/odd_index[1]`` select pin
``bchd_engine`` sign-off, fast                 setup            +27.941 ns  ``u_bm/odd_index[1]`` select pin
``bchd`` sign-off, slow                        setup            +19.836 ns  ``u_engine3`` pin ``scan_en``
``check-flat``, slow                           setup            +19.756 ns  ``u_engine3/u_bm/odd_index[1]`` select pin
``check-flat``, fast                           setup            +26.060 ns  the same
``check-flat``, slow                           hold             +1.532 ns   ``u_regs/uncorrectable[3]`` select pin
``check-flat``, fast                           hold             +0.387 ns   ``u_regs/s_axi_rdata[29]`` select pin
=============================================  ===============  ==========  ===========================================

.. code-block:: text

   shift slow: INFO scan_en: setup slack 19.756 ns at u_engine3/u_bm/odd_index[1]$_DFFE_PN0P_/SCE, so the pin must
               settle 10.244 ns before the capture edge
   shift slow: INFO scan_en: hold slack 1.532 ns at u_regs/uncorrectable[3]$_DFF_PN0_/SCE, with the pin changing at
               the clock edge
   shift fast: INFO scan_en: setup slack 26.060 ns at u_engine3/u_bm/odd_index[1]$_DFFE_PN0P_/SCE, so the pin must
               settle 3.940 ns before the capture edge
   shift fast: INFO scan_en: hold slack 0.387 ns at u_regs/s_axi_rdata[29]$_DFF_PN0_/SCE, with the pin changing at
               the clock edge

Inside the engine the path takes 4.25 ns from its pin at the slow corner, through the input buffer and a chain of
seven ``sg13g2_buf_1`` fan-out buffers. At the top, 3.5 mm of wire to
the far engine comes on top of that. The tester therefore needs ``scan_en`` at the pin 10.24 ns before the capture
edge, from the mean clock arrival, and the integration notes give that figure. The flow's own bound (four ``clk``
cycles, 34.8 ns from the edge at the top) is looser than the sign-off's 30 ns after the budget, so the sign-off run is
the bound, and it holds with 19.8 ns to spare.

Before and after
----------------

=================================  ==================  ==================
Figure                             r15                 r17
=================================  ==================  ==================
exceptions, engine and top         5 and 7             4 and 6
timed endpoints, engine and top    11,879 and 11,169   14,194 and 13,484
paths from ``scan_en`` timed       none                every mode above
setup slack, engine and top        +0.348, +0.710 ns   +0.348, +0.710 ns
hold slack, engine and top (fast)  +0.037, +0.015 ns   +0.037, +0.015 ns
=================================  ==================  ==================

Not checked
-----------

- Capture at the functional clock rate (an at-speed test) is not timed. The specification asks for scan shift at
  25 MHz only, and shift mode now times a capture at that rate, the functional paths through the scan muxes included.
- The hold slack of ``scan_en`` inside the engine at the engine level is not quoted separately. It is not among the
  engine's five worst hold paths in either corner, and the engine's shift-mode hold passes as a whole.
