BCHD design review
==================

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases through it:
area and pin counts against the floorplan, budgets across boundaries and corners, clock and power plans, and the
hazards of the design itself. A second reading of the plan and the requirements added R11 to R15. R16 came from the
first synthesis and changes the plan's BM. A later reading of the plan with it, by a reader outside the work, added
R17 and R18. R19 came from a claim in the README of the first signed-off build, tested with a slot monitor
in the benches. R20 came from the change request for release 1.3, on how the buffer manager handles an uncorrectable
sector. Each finding is kept with its failing case, the fix now in the plan and the specification, and the test
or run that covers it. A finding stays open until its test or run has landed and passed.

Engine runs are those of ``tb/engine_tb.sv`` and top runs those of ``tb/bchd_tb.sv``, named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The solver finds roots only as the 128 data words are read out. One error in a parity bit gives a degree-1
       locator with no root found, so a correctable sector is flagged uncorrectable, or a root beyond position
       4,251 passes as corrected.
     - serious
     - The solver evaluates all 4,252 positions, the parity ones in 5 cycles after the data. A root count that
       differs from the degree makes the sector uncorrectable.
     - Engine runs ``test=parity`` and ``test=vectors`` and top run ``test=errors``, with errors in parity bits and
       in the last word, and locators with roots beyond the shortened code and at the four points past position 0.
   * - R2
     - A Chien width below 8 misses the 133-cycle mixed rate. At P = 6 the eighth of a run of 32 full-path sectors
       leaves after the 2,128 cycles that 16 reorder slots allow. A lowest-index tie-break queues two full-path
       sectors on engine 0 while others idle.
     - serious
     - P is 8. The distributor picks the engine with the least full-path work queued, then the most free slots,
       with rotating priority on ties.
     - Top run ``test=workload`` with 32 full-path sectors followed by 32 clean ones
       (``mixed_cycles_per_sector`` 133.000), top run ``test=ordering`` for the engine choice, and runs r01 and
       r03.
   * - R3
     - With ``rst_n`` low alone, AXI4-Lite reads return 0 and clears complete though the counters and status are
       held in reset.
     - serious
     - The AXI4-Lite ready outputs are low while either domain is in reset, the core reset counting until its last
       stage has released.
     - Top run ``test=core_reset``, with accesses during the reset and in the first cycle after it.
   * - R4
     - A core reset after word 49 of a codeword misaligns every later frame, or leaves an engine waiting for word
       132 for ever.
     - serious
     - A frame ends on ``in_last``. A frame of any other length yields one uncorrectable sector, padded or cut.
     - Top runs ``test=core_reset`` (reset in mid-codeword) and ``test=errors`` (short and long frames).
   * - R5
     - A clear strobe two core cycles long erases a status bit set in its first cycle, and ``irq`` never rises.
     - serious
     - The clear reaches the core as a pulse of exactly one core cycle, and set wins over clear.
     - Top run ``test=registers``, with a status bit set in each of the two core cycles of a clear and ``irq``
       checked.
   * - R6
     - In the all-full-path run a second codeword finishes its syndromes while the first result still waits for
       BM, so one sector is lost and release deadlocks.
     - serious
     - A codeword owns the syndrome stage until its result is taken, and ``cw_free`` needs an empty syndrome stage.
     - Engine run ``test=saturate``, top run ``test=full_path``, and the engine's assertion that a syndrome result
       is never overwritten.
   * - R7
     - Metal1 and Metal5 both run horizontally, so a grid of Metal1 rails and Metal5 straps leaves 19 rails in 20
       floating.
     - serious
     - Metal1 rails tie by via stacks to vertical TopMetal1 straps, and Metal5 straps cross the macros' Metal4
       pins.
     - The supply check of the placement stage (``check_power_grid``) at both levels, in CI for the engine.
   * - R8
     - A pin at the middle of the south edge lands behind reorder bank 1, where Metal1 to Metal4 are blocked.
     - minor
     - ``clk`` and ``rst_n`` sit at the west end of the egress gap.
     - The floorplan check (pin sides and positions).
   * - R9
     - The cell limits allow 35,000 and 24,000 cells, and an engine far over 52% utilization would still pass.
     - minor
     - None. The limits are twice each estimate on purpose, and utilization is held by the project's floorplan
       check.
     - The floorplan check (engine utilization 52%), and the die-area goals in the limits of both levels.
   * - R10
     - A rate taken from the egress interval depends on where its window ends, and reads 133.005 with ``in_ready``
       never low.
     - minor
     - The rate is the ingress interval, which counts every cycle with ``in_ready`` low.
     - Top runs ``test=workload`` and ``test=full_path``.
   * - R11
     - A reset pin that falls just before an ``axi_clk`` edge forces ``awready`` low while the master still
       samples it high, so the master waits for ``bvalid`` for ever. The other reset changes core registers at any
       point of a cycle.
     - serious
     - Each reset is synchronized in assertion and release to its own clock, so every path from one domain's reset
       into the other starts at a clock edge and is timed.
     - Top runs ``test=core_reset`` and ``test=axi_reset``, each with 16 resets whose pins change inside a clock
       cycle while accesses are offered, timing of the reset paths between the domains, and the sign-off
       command's crossings check, which passes at the top (r08).
   * - R12
     - Word 127 completes a reorder slot before the status is in the ring. With four engines and a tag write at
       one port, the head sector can leave with the status of the sector 256 earlier.
     - serious
     - A slot is complete only when all 128 words are written and the status is in the ring, and the egress reads
       the ring only then.
     - The ordering models (``make model``), with variants that complete on the last word and fail, top run
       ``test=ordering`` (status records of three engines meeting a tag write, record last), and the top's
       assertion that a ring entry is read only when complete.
   * - R13
     - A reset of the AXI4-Lite domain alone returns the clear toggle to 0, and after an odd number of clears the
       core sees a change and clears a pending status bit.
     - serious
     - The clear pulse is blocked while that domain is in reset, and the history register keeps following the
       toggle.
     - Top run ``test=axi_reset``, with a reset after an odd number of clears and a bit pending.
   * - R14
     - After a core reset in mid-sector the buffer manager cannot tell where the next sector starts, since the
       unfinished sector has no ``out_last``.
     - serious
     - ``out_first`` marks word 0, and the buffer manager discards an unfinished sector when it sees it.
     - Top run ``test=core_reset``, with a monitor that is not reset.
   * - R15
     - Hold between ``clk`` and ``axi_clk`` has no allowance for their misalignment at the pins. With 200 ps of
       skew, a path that just meets hold fails by 150 ps.
     - serious
     - The chip delivers the clocks within 0.25 ns, which is added to the uncertainty between the clocks in both
       directions and stated in the integration notes.
     - The constraints (0.51 ns setup and 0.30 ns hold between the clocks), timed at sign-off. Release 1.0 (r10)
       missed hold between the clocks by 0.024 ns at the fast corner. In r11 it passes (+0.055 ns at the fast
       corner, after the ECO's delay cells).
   * - R16
     - The first synthesis put the engine at 25,639 cells against 17,500, half of it in BM at two cycles an
       iteration, which is far faster than the 532-cycle Chien search that it only has to overlap.
     - minor
     - BM is folded onto three shared multipliers, 184 cycles a sector, with the same locator and length. The
       engine drops to 15,228 cells. The Chien width stays 8 (R2).
     - Engine run ``test=saturate`` (534 cycles a full-path sector), top runs ``test=workload`` and
       ``test=full_path``, and runs r01 and r03.
   * - R17
     - With the measured 534 cycles a full-path sector, four engines finish one full-path sector per 534/4 = 133.5
       cycles, not 133. The waiting stages take up the half cycle a sector, so top run ``test=full_path`` (112
       sectors, window from sector 16 to 96) reads 133.000, and an all-full-path stream first stalls the ingress at
       about its 1,770th sector. The figure meets 150 either way, but it is not the sustained rate.
     - minor
     - Top run ``test=full_path`` measures in steady state. It sends 2,600 full-path sectors and measures 296 of
       them from sector 2,300, after the ingress first waits, which it does at sector 2,256 in simulation (the plan
       estimated about 1,770). The plan states 534/4 = 133.5 and why a short run reads 133.
     - Top run ``test=full_path``.
   * - R18
     - The plan's figures for P = 6 (the eighth of a run of 32 full-path sectors done 870 + 177 x 7 = 2,109 cycles
       after its dispatch) assumed BM at two cycles an iteration. With BM at 184 cycles the first sector is done
       about 1,030 cycles after its dispatch and the eighth about 2,269, past the 2,128 cycles that 16 reorder
       slots allow.
     - minor
     - The figures in the plan's Chien width and rates section are recomputed. P = 6 now misses by more, so the
       choice of P = 8 stands with a wider margin.
     - The plan. No run is needed.
   * - R19
     - The README and the run records said that bank 1 of every engine's codeword buffer (slots 4 to 6) had never
       been written in any bench run, because an engine takes a codeword only while its syndrome stage is empty.
       At the engine's pins that reason does not hold: a clean sector leaves the syndrome stage at the zero test,
       the clean queue holds eight, and with ``dec_ready`` low clean codewords fill all seven slots. A slot monitor
       then showed that engine runs ``test=backpressure`` (all seven slots), ``test=mixed``, ``test=parity`` and
       ``test=reset`` (slots 4 and 5) had used bank 1 all along. At the top no run had put a fifth codeword into
       an engine, and no case was known that could.
     - minor
     - No design change. Engine run ``test=bank1`` fills all seven slots, drains them with every word and record
       checked, reads bank 1 from the Chien search and the bypass and solver stream together, and resets the engine
       with bank 1 held. The interface specification's buffer depth section bounds an engine at the top to four
       codewords, with its argument, and the top bench's buffer monitor fails any run in which an engine takes slot
       4 or above. Top run ``test=deep_buffer`` is the deepest fill of one engine's buffer found by a search.
     - Engine run ``test=bank1`` (fails with bank 1's write enable inverted and with the read bank select stuck at
       0, on scratch copies), the buffer monitor in ``make bench-engine`` and ``make bench-top`` (seen failing on
       a run held to all seven slots that stops at six, and on a scratch copy whose distributor ignores full-path
       work), top run ``test=deep_buffer``, and run r12.
   * - R20
     - Release 1.2, as its interface specification states, sets ``out_refresh`` and ``IRQ_STATUS`` bit 1 for every
       uncorrectable sector (error count 15), malformed frames included, while the refresh threshold is not zero.
       At the reset threshold of 8 an uncorrectable sector raises both. The buffer manager, which re-reads an
       uncorrectable sector with other read levels, then also schedules a refresh of the page that it is about to
       retry, and firmware counts the sector twice.
     - serious
     - Release 1.3 sets ``out_refresh`` and ``IRQ_STATUS`` bit 1 only for a correctable sector whose error count is
       at least a threshold other than zero, from the one decision at the ring's status write. ``UNCORRECTABLE_e``,
       ``IRQ_STATUS`` bit 0 and the malformed-frame rule are unchanged, and thresholds 13 to 15 now flag no sector.
       The fix is a metal-only ECO of the release 1.2 top from its spare cells, and the release 1.2 design stays
       buildable unchanged. The RTL, testbench and interface changes are kept as patches in ``eco/``. The interface
       specification's Egress and Registers sections give the rule of each release and its cases.
     - Top run ``test=refresh_rule``, new in release 1.3, with uncorrectable, malformed and correctable sectors at
       thresholds 0, 1, 12, 13 and 15, and threshold changes while sectors are in flight. Run ``test=errors`` runs
       the same cases after its own, since the sign-off bench takes at most 12 runs, so the sign-off configuration
       ``bchd_eco1`` runs them on the patched RTL and on the ECO's netlists. On release 1.2's RTL and netlists the
       patched bench fails (``make eco1-on-release12``).
