BCHD design review
==================

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases through it:
area and pin counts against the floorplan, budgets across boundaries and corners, clock and power plans, and the
design's own hazards. A second reading of the plan and the requirements added R11 to R15. R16 came from the first
synthesis and changes the plan's BM; it has not yet been read by reviewers outside the work. Each finding below is
kept with its failing case, the fix now in the plan and the specification, and the test or run that covers it. A
finding stays open until its test or run has landed and passed.

=====  ===========================================  ========  ============================================  ============================================
ID     Failing case                                 Severity  Fix, or reason for none                       Covered by
=====  ===========================================  ========  ============================================  ============================================
R1     The solver finds roots only as the 128 data  serious   The solver evaluates all 4,252 positions,     Vectors with one and two errors in parity
       words are read out. One error in a parity              the parity ones in 5 cycles after the data.   bits and in the last word, and locators with
       bit gives a degree-1 locator with no root              A root count that differs from the degree     roots beyond the shortened code (``solver``
       found, so a correctable sector is flagged              makes the sector uncorrectable.               and ``uncorrectable`` sets), in the engine
       uncorrectable, or a root beyond position                                                             and top benches.
       4,251 passes as corrected.
R2     A Chien width below 8 misses the 133-cycle   serious   P is 8. The distributor picks the engine      The workload run with 32 full-path sectors
       mixed rate: at P = 6 the eighth of a run of            with the least full-path work queued, then    followed by 32 clean ones
       32 full-path sectors leaves after the 2,128            the most free slots, with rotating priority   (``mixed_cycles_per_sector``), and the
       cycles that 16 reorder slots allow. A                  on ties.                                      first synthesis record in ``runs/``.
       lowest-index tie-break queues two full-path
       sectors on engine 0 while others idle.
R3     With ``rst_n`` low alone, AXI4-Lite reads    serious   The AXI4-Lite ready outputs are low while     Top bench, core reset alone in mid-traffic
       return 0 and clears complete though the                either domain is in reset, the core reset     with accesses during it and in the first
       counters and status are held in reset.                 counting until its last stage has released.   cycle after it.
R4     A core reset after word 49 of a codeword     serious   A frame ends on ``in_last``. A frame of any   Top bench, core reset in mid-codeword, and
       misaligns every later frame, or leaves an              other length yields one uncorrectable         the short and long frames of the
       engine waiting for word 132 for ever.                  sector, padded or cut.                        ``malformed`` set.
R5     A clear strobe two core cycles long erases   serious   The clear reaches the core as a pulse of      Top bench, a status bit set in each of the
       a status bit set in its first cycle, and               exactly one core cycle, and set wins over     two core cycles of a clear, with ``irq``
       ``irq`` never rises.                                   clear.                                        checked.
R6     In the all-full-path run a second codeword   serious   A codeword owns the syndrome stage until its  The all-full-path runs of both benches, and
       finishes its syndromes while the first               result is taken, and ``cw_free`` needs an      an assertion in the engine that a syndrome
       result still waits for BM, so one sector is            empty syndrome stage.                         result is never overwritten.
       lost and release deadlocks.
R7     Metal1 and Metal5 both run horizontally, so  serious   Metal1 rails tie by via stacks to vertical    The grid check in CI's placement run, at
       a grid of Metal1 rails and Metal5 straps               TopMetal1 straps, and Metal5 straps cross     both levels.
       leaves 19 rails in 20 floating.                        the macros' Metal4 pins.
R8     A pin at the middle of the south edge lands  minor     ``clk`` and ``rst_n`` sit at the west end     The floorplan check in CI (pin sides and
       behind reorder bank 1, where Metal1 to                 of the egress gap.                            positions).
       Metal4 are blocked.
R9     The cell limits allow 52,500 and 36,000      minor     No change: the limits are twice each          The floorplan check (engine utilization
       cells, and an engine far over 52%                      estimate on purpose, utilization is held by   52%), and the die-area goal added at RTL
       utilization would still pass.                          the project's floorplan check.                freeze.
R10    A rate taken from the egress interval        minor     The rate is the ingress interval, which       The workload and all-full-path runs.
       depends on where its window ends, and                  counts every cycle with ``in_ready`` low.
       reads 133.005 with ``in_ready`` never low.
R11    A reset pin that falls just before an        serious   Each reset is synchronized in assertion and   Top bench runs of each reset alone with
       ``axi_clk`` edge forces ``awready`` low                release to its own clock, so every path       accesses around it, the crossings check
       while the master still samples it high, so             from one domain's reset into the other        of the sign-off command, and timing of the
       the master waits for ``bvalid`` for ever.             starts at a clock edge and is timed.          reset paths between the domains.
       The other reset changes core registers at
       any point of a cycle.
R12    Word 127 completes a reorder slot before     serious   A slot is complete only when all 128 words    The ordering models (``make model``) with a
       the status is in the ring. With four                   are written and the status is in the ring,    variant that completes on the last word and
       engines and a tag write at one port, the               and the egress reads the ring only then.      fails, and an assertion in the top that
       head sector can leave with the status of                                                             a ring entry is read only when complete.
       the sector 256 earlier.
R13    A reset of the AXI4-Lite domain alone        serious   The clear pulse is blocked while that domain  Top bench, AXI4-Lite reset after an odd
       returns the clear toggle to 0, and after an            is in reset, and the history register keeps   number of clears with a status bit pending.
       odd number of clears the core sees a change            following the toggle.
       and clears a pending status bit.
R14    After a core reset in mid-sector the buffer  serious   ``out_first`` marks word 0, and the buffer    Top bench, core reset in mid-sector at the
       manager cannot tell where the next sector              manager discards an unfinished sector when    egress with a monitor that is not reset.
       starts, since the unfinished sector has no             it sees it.
       ``out_last``.
R15    Hold between ``clk`` and ``axi_clk`` has no  serious   The chip delivers the clocks within 0.25 ns,  The constraints of both modes (clock
       allowance for their misalignment at the pins:          which is added to the uncertainty between     uncertainty between the clocks), checked by
       200 ps of skew makes a path that just meets            the clocks in both directions and stated in   timing at placement and at sign-off.
       hold fail by 150 ps.                                   the integration notes.
R16    The first synthesis put the engine at        minor     BM is folded onto three shared multipliers,   The engine bench's saturation run (534
       25,639 cells against 17,500, half of it in             184 cycles a sector, with the same locator    cycles a full-path sector), both top rate
       BM at two cycles an iteration, which is far            and length. The engine drops to 15,228        runs, a scratch equivalence bench against
       faster than the 532-cycle Chien search that            cells. The Chien width stays 8 (R2).          the old BM, and runs r01 and r03.
       it only has to overlap.
=====  ===========================================  ========  ============================================  ============================================
