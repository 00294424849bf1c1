BCHD design plan
================

BCHD is the read-path ECC decoder of a four-channel NAND controller, built on IHP SG13G2 at 115 MHz. Codewords
arrive as a 32-bit valid/ready stream with a 12-bit sector tag. A distributor steers each whole codeword to one of
four identical engines (``bchd_engine``, hardened once and placed four times). An engine computes syndromes as the
words arrive and stores the 128 data words in its codeword buffer. A clean sector leaves by a zero-syndrome bypass, a
sector with one or two errors is corrected by a closed-form solver, and any other sector takes the full path of
inversionless Berlekamp-Massey (BM) and a Chien search that corrects the words as they are read out. The engines
write corrected words into a reorder buffer at the top, and sectors leave in arrival order on a 32-bit egress. An
AXI4-Lite slave holds the refresh threshold, per-engine counts and the interrupt.

The behaviour at the ports is given in the BCHD interface specification. Here we explain how the design meets it
and derive the main sizes and margins. The code and its decoding steps follow the reference thesis on BCH codecs for
NAND flash controllers (Research and ASIC Implementation of the BCH Codec in a NAND Flash Controller): section 2.1.1
for the systematic encoder and section 2.1.2 for the syndromes, the Berlekamp iteration and the Chien search. The
simplified binary form of the inversionless BM that the engine uses is the usual derivation and is checked against
plain BM by the reference model.

Data flow
---------

A sector passes these units in order:

=====================  ==================================================================================
Unit                   Job
=====================  ==================================================================================
``bchd_ingress``       ``in_`` skid register and framing, padding of short frames, cutting of long ones
``bchd_distributor``   sequence number and reorder slot, engine choice, tag write to the ring, broadcast
``engine_input``       registers ``cw_`` words, allocates a buffer slot, writes the 128 data words
``engine_syndrome``    S1, S3 ... S23 at 32 bits a cycle, two pipeline stages, zero test after the last word
``engine_solver``      degree 1 or 2 locator from S1 and S3, checked by Newton's identities, positions tested
                       32 a cycle over all 4,252
``engine_bm``          inversionless BM on three shared multipliers, 14 cycles an iteration, 184 cycles a
                       sector
``engine_chien``       ``CHIEN_BITS`` positions a cycle (8), in-line correction
``engine_buffer``      two 512x32 banks, slot bookkeeping, arbitration of each bank's read port
``engine_output``      one ``dec_`` word a cycle, correction mask applied, ``stat_`` record
``bchd_crossbar``      ``dec_`` words of four engines into four reorder banks, round-robin per bank
``bchd_ring``          ring macro, write arbitration (tag first, then status round-robin), counters
``bchd_reorder``       slot-complete flags and the head sequence number
``bchd_egress``        streams the head sector, prefetches the next, skid buffer for ``out_ready``
``bchd_regs``          AXI4-Lite slave on ``axi_clk``, counters and interrupt status on ``clk``
``bchd_reset``         one synchronizer per domain, pipelined core reset to the engines
=====================  ==================================================================================

Memories
--------

The memory release withdraws the 1024x32 two-port SRAM that the earlier architecture used once per engine and twice
at the top. Each such buffer is rebanked onto a pair of 512x32 two-port macros with the same capacity and the same
one-cycle read. Port A of each macro writes and port B reads. The BIST inputs are tied inactive, and A_DLY and B_DLY
are tied to 1 as the datasheet requires. Each macro sits behind a wrapper (``sram_2p_512x32``, ``sram_2p_256x32``).

==================  ===================================  ======  ==============================================
Use                 Macro                                Count   Arrangement
==================  ===================================  ======  ==============================================
Codeword buffer     RM_IHPSG13_2P_512x32_c2_bm_bist      8       2 per engine, 7 slots of 128 words. Slots 0 to 3
                                                                 in bank 0, 4 to 6 in bank 1, so the bank is slot
                                                                 bit 2. The last quarter of bank 1 is unused.
Reorder buffer      RM_IHPSG13_2P_512x32_c2_bm_bist      4       16 slots of 128 words, slot r in bank r mod 4 at
                                                                 row r div 4
Sector ring         RM_IHPSG13_2P_256x32_c2_bm_bist      1       tag, status and error count by sequence number
==================  ===================================  ======  ==============================================

At the slow corner a 512x32 read takes 6.56 to 6.70 ns from clock to data out (the macro's Liberty), about 7.0 ns
with the 5% late derate. With 0.26 ns of uncertainty and a flip-flop's setup this leaves about 1.3 ns of the 8.695 ns
period for wire and logic. Each read port is therefore captured in a register next to the macro, with at most one
2:1 bank select ahead of it. The kit set-up script (``flow/kit/setup_platform.sh``) builds the run-time platform
without the withdrawn macro, and a build that asks for it fails.

Engine
------

Scheduling
~~~~~~~~~~

A sector holds its buffer slot from its first word until its last corrected word and its status record have been
accepted. The engine keeps one syndrome result, one sector in BM, one locator waiting, one sector in the Chien
search, one in the solver and a FIFO of clean slots. A codeword owns the syndrome stage from its first word until
BM, the solver or the bypass takes its result, so ``cw_free`` is offered only with a free slot and an empty syndrome
stage, pipeline included. Because all paths run at once, a clean sector can leave while a full-path sector is still
in the Chien search, and ``dec_`` words carry their slot and index so that sectors may interleave.

Each bank's read port serves the Chien-paced stream first (one word every 32/P cycles) and the bypass and solver
stream in the remaining cycles. The output port does the same.

Chien width and rates
~~~~~~~~~~~~~~~~~~~~~

A full-path sector spends ceil(4,252/P) cycles in the Chien search, 532 at P = 8, and BM for the next sector
overlaps it. BM therefore only has to finish within 532 cycles. The first synthesis ran it at two cycles an
iteration on about 25 general multipliers, which held half of the engine's cells (run r01). We folded it onto three
shared multipliers that move one coefficient a cycle, with all operands and products in registers. A sector now
takes 12 iterations of 14 cycles and a seeding pass, 184 cycles in all. The locator, its scaling and its length are
the same as before.

The engine bench measures 534 cycles a full-path sector, two more than the Chien search itself (engine run
``test=saturate``). Four engines therefore finish one full-path sector per 534/4 = 133.5 cycles, half a cycle slower
than the ingress word rate of 133 words a sector. With half the sectors on the full path the engines are loaded to
about half of that, and the difference does not show while no run of full-path sectors is longer than about 1,770
(below). A longer run is held to the all-full-path rate, even with as many clean sectors after it. With all sectors on
the full path it shows only slowly. The half cycle a sector piles up in the engines' waiting stages and the reorder
buffer, and an all-full-path stream is expected to stall the ingress for the first time at about its 1,770th sector
(the bench sees it at the 2,256th). A shorter run reads 133.000 at the ingress, although its egress interval already
shows 133.5, so the all-full-path rate is measured in a run that goes on well past that point, with its window after
it. In steady state it is 133.5 cycles a sector at P = 8, against a target of 150 x 8/P = 150.

The width itself is set by the workload's run of 32 full-path sectors, which must keep pace on its own. Each engine
gets 8 of the run, one every 4 x 133 = 532 cycles. The first of them needs 133 cycles to arrive, 4 for the input
register, the syndrome pipeline and the zero test, 184 in BM and then its Chien search. Each later one waits only for
the Chien search before it, since its BM overlaps that search. The reorder buffer's 16 slots allow 16 x 133 = 2,128
cycles from dispatch to release, which must also hold the sector's 128 egress cycles.

=  ============  ===========================  =======================  ====================
P  Chien search  First sector done            Eighth sector done       Result
=  ============  ===========================  =======================  ====================
8  532 cycles    133 + 4 + 184 + 532 = 853    853 + 7 x 2 = 867        last word out at 995
6  709 cycles    133 + 4 + 184 + 709 = 1,030  1,030 + 7 x 177 = 2,269  ingress stalls
=  ============  ===========================  =======================  ====================

Times are cycles after the sector's dispatch. The row for P = 8 takes the measured 534 cycles a sector, two more than
the 532 between dispatches. At P = 6 each Chien search takes 709 - 532 = 177 cycles more than that interval, so the
eighth sector of the run is not even finished when its 2,128 cycles are over. The two cycles a sector that the bench
adds at P = 8 are left out there, and would make it 14 cycles later still. Random traffic already costs 134 to 136
cycles a sector at P = 5 and 147 at P = 4 (queueing estimates from the design review, made with the earlier BM and not
redone). P is therefore 8, the largest width the requirements accept, and the size is corrected to fit it rather than
the other way round.

Clean-sector latency
~~~~~~~~~~~~~~~~~~~~

The requirement is at most 8 cycles from the last ``cw_`` word at the engine's pins to the first ``dec_`` word. The
budget is 1 cycle for the input register, 2 for the syndrome pipeline, 1 for the zero test, 1 for the output select
and 1 for the output register, which leaves 2 cycles of margin. This holds only because word 0 of each sector is
copied into an output staging register from the input register as it arrives, so neither a macro read nor the new
bank select of the rebanked buffer sits on the clean path. Words 1 to 127 follow from the buffer, where the bank is
slot bit 2 and is known when the read is issued. The engine bench measures 6 cycles.

Top
---

The distributor assigns each sector a sequence number and the reorder slot (sequence mod 16), and picks, among the
engines that offer ``cw_free``, the one with the least full-path work queued, then the one with the most free slots,
with ties broken by a rotating priority. Breaking ties by the lowest index would queue two full-path sectors on
engine 0 while engines 2 and 3 idle.

A sector owns its reorder slot from dispatch until its last word leaves on ``out_``. At most 16 sectors are therefore
in flight, and no engine ever waits for reorder space. The egress needs 128 cycles of the 133 a sector allows, so it
may lose at most 5 cycles per sector to sector changes. It prefetches the ring entry and the first word of the next
sector while the current one streams.

Data words and status reach the top by separate paths. The slot is complete only when all 128 words are in the
reorder buffer and the status is in the ring, and the egress reads the ring entry only then. Four engines can finish
in the same cycle as a tag write, so five writes can meet at the ring's single write port. The tag write goes first,
because the ingress must not stall, and the status records follow round-robin.

Clocks, resets and modes
------------------------

``axi_clk`` is ``clk`` divided by two outside the block, with its rising edge on every other rising edge of ``clk``.
Paths between the clocks are timed as synchronous paths, with no synchronizer. The two clock pins are not aligned
perfectly at the chip, so the constraints add an alignment tolerance of 0.25 ns to the setup and hold uncertainty
between the clocks in both directions, and the integration notes require the chip to deliver ``axi_clk`` within
0.25 ns of the ``clk`` edge at the pins at every corner.

Both resets assert asynchronously at their pins, and each domain can be reset alone. An unsynchronized assertion
would reach the other, running domain without a launch clock: the AXI4-Lite ready outputs could fall just before an
``axi_clk`` edge that the master still sees high, or the core could see the clear toggle change in mid-cycle. Each
reset is therefore synchronized in both assertion and release to its own clock, by two flip-flops whose first stage
alone sees the raw reset. Every path from one domain's reset to the other domain then starts at a clock edge and is
timed. The AXI4-Lite ready outputs are registers, closed by the core's synchronizer output, and the core reset
passes three more stages before it reaches a core register, so the ready outputs close at least one core cycle
before the core enters reset in either phase of ``axi_clk``. Two more stages take it to the engines, and the core
counts as in reset until the last stage has released. The slave opens again at the ``axi_clk`` edge at which the
engines' reset releases, or at the next one.

Interrupt status bits are set in the core domain, so that no one-cycle event is missed by the half-rate clock. A
write-one-to-clear toggles a bit on ``axi_clk``, and the core turns the change into a pulse of exactly one core cycle
against a history register. The pulse is blocked while the ``axi_clk`` domain is in reset, but the history keeps
following the toggle, so a reset of that domain, which returns the toggle to zero, never clears a pending bit.

Full scan and clock gating are used throughout. Clock gates (``sg13g2_slgcp_1``) sit behind the ``clock_gate``
wrapper, and each unit gates the registers that hold their value most of the time. In scan test ``test_mode`` is 1,
both clocks run at 25 MHz, clock gates are open and the synchronized resets are held inactive. ``scan_en`` is 1 while
the chains shift and falls for each capture edge, and the ``shift`` mode times that switching at the shift period.
Chains never mix clock domains. Each engine has two chains and the top has one for each clock, ten in all.

Floorplan
---------

The outline is a 2.5:1 rectangle with the long edge to the south. The four engines sit in a row along the north, with
plain channels of at most 40 um between them, and their pins face the top logic below. Below them a logic channel
runs the full width, and under it the five top macros stand in a row along the south edge, mirrored so that their
pins face north into the channel. Ingress pins sit at the west end of the south edge beside the ring macro, egress
pins in a gap between reorder banks 1 and 2, and ``clk`` and ``rst_n`` at the west end of that gap, clear of the
macros. AXI4-Lite, the interrupt, ``axi_clk``, ``axi_rst_n`` and the test ports are on the west edge.

Inside an engine the two macros stand face to face at the north end. Bank 0 is at the north edge with its pins down
and bank 1 is mirrored below it with its pins up, so both read ports and both write ports meet in one memory band
between them. A logic column of 245 um east of the macros and a 30 um routing channel west of them join the band to
the south region, where the syndrome, solver, BM and Chien units sit. The macros block Metal2 and Metal4 over their
whole area, so every vertical net from the band must pass through the column or the channel. The XOR-heavy syndrome
and Chien units are fenced into the south end. The banks' port logic (every cell of the buffer unit between a bank
pin and the first register, with the tie cells of the banks' unused inputs) is fenced into the band, so that the
registers that take the read data sit at the banks' pins. A bank's clock-to-output is 6.9 ns of the 8.7 ns period
at the slow corner, which leaves no room for a long wire after it. The ``cw_``, ``dec_`` and ``stat_`` pins lie on
the south edge under the column, which keeps the write and read paths of the banks next to their only way south.
The scan pins are at the west end and ``clk`` and ``rst_n`` in the middle, under the root of the engine's tree.

The first estimate, before synthesis, was an engine of 301,300 um2 of macros and about 330,000 um2 of cells, a core
of 1.21 mm2 at 52% utilization (about 1,000 um by 1,210 um), and a die of about 4,120 by 1,650 um with a 410 um band
for the top's logic channel and macro row.

The floorplan stage derives the outline from the synthesized cell area. At the first synthesis the engine had
373,000 um2 of cells, so at 52% its core is 1.30 mm2. At the planned width it would be about 1,340 um tall, which
leaves no room for the top's band under a 2.5:1 outline, so the engine is made wider instead, until the top keeps a
band of at least 410 um and the engine pitch at the top is a whole number of TopMetal1 strap pitches (76.8 um) with
a channel of 10 to 40 um. That gave an engine die of 1,035.36 by 1,273.86 um with a logic column of 325 um, 14 strap
pitches (1,075.2 um) between engines with channels of 39.84 um, and a top die of 4,270.56 by 1,704.78 um (run r01).

Folding BM (R16) took the engine to 257,000 um2 of cells, plus 33,000 um2 that the scan swap adds. A logic column of
275 um then fits a pitch of 13 straps (998.4 um), and the outline is an engine die of 985.44 by 1,175.58 um, channels
of 12.96 um, and a top die of 3,990.24 by 1,595.16 um with a band of 412 um under the engines (run r03).

After the assertion change that followed the freeze, synthesis gave 261,000 um2 of cells (r07). With a band of
410 um the engine pitch would then have grown to 14 straps and the top's die to 4,271 by 1,705 um, so the band is
408 um instead. The outline is now an engine die of 986.88 by 1,179.36 um (core 977.28 by 1,171.80 um), channels of
11.52 um, and a top die of 3,991.68 by 1,595.16 um with a band of 408.24 um (r07).

Power grid
----------

The grid uses Metal5 and TopMetal1, and signals use Metal1 to Metal5. Metal1 and Metal5 both run horizontally in this
kit, so a grid of Metal1 rails and Metal5 straps would join a rail only where a strap lies on it. Each engine
therefore ties its Metal1 rails by via stacks to vertical TopMetal1 straps, which are its supply pins, and adds
horizontal Metal5 straps across the macros' Metal4 supply pins that join the TopMetal1 straps. The top has the same
three layers in its own area, and its TopMetal1 straps have the engines' pitch and offset and run over them, so each
supply net of the block is one piece without TopMetal2, which belongs to the chip. IR drop is analysed with sources
where the chip's TopMetal2 straps cross the block's TopMetal1 straps, at the pitch stated in the integration notes.
The 3% static drop per rail is split evenly, 1.5% to each level, since the drops add.

Clock tree
----------

Each level builds its tree from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` cells with an
``sg13g2_buf_16`` at the root. The kit's Liberty sets a default fanout limit of 8, and it binds clock nets too. Leaf
buffers therefore take at most six registers, which leaves room for two more loads on a leaf net, and any tree buffer
that drives more than eight loads is copied, with the loads split between the copies. In r06 sign-off found two
clock buffers driving 16 loads. The tree builder places its buffers at most 100 um apart, a spacing set by experience in the layout
runs rather than derived.

The SRAMs, and at the top the engines, are taken off the tree while it is built and hung on it afterwards, each on an
``sg13g2_buf_8`` beside its clock pins. For an SRAM we look for tree nets with room for one more load within 300 um
of its pins, and double that distance up to 2.4 mm until one is found. The 300 um is set by experience and covers
about three of the tree's buffer spacings. The candidates are ranked by their arrival plus 0.15 ns for the SRAM's
buffer, which is that buffer's delay at the slow corner into a light load with an input slew of 0.1 to 0.17 ns (0.13
to 0.16 ns in the Liberty). The best six are then each timed, so the figure only has to put the right net among them.

Arrivals are adjusted in steps of one ``sg13g2_buf_2``, which adds about 0.1 ns at the slow corner when it drives the
next buffer (0.08 to 0.13 ns in the Liberty for input slews of 19 to 97 ps). A macro is padded, and a root is
delayed, while it is more than half a step early, so no such arrival ends more than 0.05 ns early. In r04 the
engine's banks ended within 0.05 ns of their registers' mean.

At the top an engine's clock pin must lead the top's registers by the engine's own mean register arrival, taken from
its slow timing view. No tree net near an engine was that early, so each engine is fed by a trunk of its own from the
clock pin, with an ``sg13g2_buf_16`` every 600 um (r05). With the 0.223 fF/um of long routed nets (see the repair
limits below), a 600 um segment and the next buffer's input load each trunk buffer with about 150 fF, a small part of
its 4.8 pF limit, so the slew stays short along the trunk and each buffer adds about 0.13 to 0.17 ns. The step
itself was set when the trunk was introduced and has not been tuned since. ``axi_clk`` gets the same root delay
steps until its registers' mean arrival meets that of ``clk``.

Budgets
-------

==========================  ===================  ===================  =========================================
Item                        Engine               Top                  Whole block
==========================  ===================  ===================  =========================================
Placed cells, estimate      17,500               12,000               82,000
Static IR drop              1.5%                 1.5%                 3% per rail
Utilization                 52%                  follows the engines
Setup, slow corner          0 ns slack           0 ns slack           0 ns slack, flat
Hold, every corner          0 ns slack           0 ns slack           0 ns slack, flat
==========================  ===================  ===================  =========================================

Setup is timed with 0.26 ns of uncertainty and 5% OCV, hold with 0.05 ns.

Port budgets at the top are the neighbours': 3.9 ns on the ingress (an adjacent flash interface), 4.35 ns on the
egress (a buffer manager farther away) and 7.0 ns on the AXI4-Lite ports and ``irq`` on ``axi_clk``, each applied in
both directions since the ready signals belong to the same neighbour, and counted from the mean clock arrival at the
registers. The engine's pins get 3.5 ns each way, its share of a cycle that crosses the top's channel.

Repair limits
~~~~~~~~~~~~~

Repair sizes drivers and inserts buffers from estimated wires, while sign-off reads the extracted ones, which are
longer and heavier wherever a route has to go round a bank or an engine. The flow therefore repairs slew and load
with 20% margins, and it buffers every net whose estimated length passes 700 um. That length comes from the weakest
driver's load limit. A register output may drive 300 fF at the slow corner, which leaves 240 fF after the margin and
about 210 fF for wire once some 30 fF of pins are taken off. The extracted wires of the routed engine in r08 carried
0.181 fF/um at the median and 0.223 fF/um at the 90th percentile, over the 611 nets longer than 300 um, and the nets
longer than 500 um were routed 1.27 times their bounding box at the median, mostly round bank 1. A net may therefore
be about 210 / (0.223 x 1.27) = 741 um long by the estimate, which we round down to 700 um. In r08 two such nets from
the band to the Chien unit reached 316 fF and 306 fF, and with the limit they were split (r09).

A net that still has to go round a macro is found only on the extracted wires. The ECO then gives its driver the
strongest cell of its kind up to drive 8. In r09 that was a buffer at bank 0's read address in the engine, which
drove 205 fF of routed wire round bank 1 from 330 um away, with a slew of 0.805 ns against the bank's 0.595 ns.
We stop at drive 8 because a larger cell would load the net before it more heavily. A driver that cannot be sized,
such as a macro's output, gets an ``sg13g2_buf_4`` at its pin instead, if its path has at least 0.5 ns of setup slack
to pay for the buffer. That room is set by experience in the layout runs. The ECO buffers no net for its length alone,
because the extracted wires already show which nets break a limit.

Timing margins
~~~~~~~~~~~~~~

Repair before routing works from placement and then global-route estimates, and the margins it keeps are the
measured difference between those estimates and the extracted wires, per level and path class. The ECO repairs what
is left on the extracted wires where it can.

=========  ==================================  ===========================  =========================  ========
Level      Path class                          Estimate after repair        Extracted                  Margin
=========  ==================================  ===========================  =========================  ========
Engine     setup, worst path                   +0.05 ns margin kept         +0.119 ns (r09)            0.05 ns
Engine     hold, worst path                    +0.05 ns margin kept         +0.041 ns (r09)            0.05 ns
Top        setup, worst path                   +0.40 ns at global route     +0.661 ns (r09)            0.15 ns
Top        hold, engine outputs into the ring  +0.04 ns at global route     -0.133 ns (r09)            0.1 ns
=========  ==================================  ===========================  =========================  ========

The top's hold is the class that the estimates flatter. In r09 an engine's status outputs reached the ring's
registers at least 0.17 ns sooner than estimated relative to their clock, at the slow corner, where the top's
registers are clocked about 2 ns later than the engines' pins to match the engines' own tree. A margin of 0.3 ns
would cover that, but at 0.3 ns repair before routing found 3,973 endpoints and stopped at its buffer limit (r10),
so the margin stays at 0.1 ns. In the release build these paths passed (+0.026 ns at the slow corner), and three
paths from ``clk`` to ``axi_clk`` missed by 0.024 ns at the fast corner. Hold repair on the routed top stops on
RSZ-0074 whenever it splits a net whose stored global route no longer matches (three arrangements were tried in r09),
so the top's ECO puts a delay cell in front of each endpoint under its 0.1 ns margin by script instead. In r11 it
placed 53 of them, and sign-off read the top's hold at +0.055 ns at the fast corner and +0.147 ns at the slow.

The ECO's hold margin is 0.1 ns at both levels, the same as the top's margin before routing. At the engine it bounds
the resizer's own hold repair, and at the top it selects the endpoints that get a delay cell. The margin is set by
experience in the layout runs. A delay cell (``sg13g2_dlygate4sd1_1``) adds about 0.2 ns at the slow corner into a
light load (0.18 to 0.25 ns in the Liberty), and it goes only where the endpoint has at least 1 ns of setup slack,
which covers the cell and the rerouting of its nets several times over.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a small late fix can go in by changing metal
and vias only. A group is put down among the cells of one control unit, and a fix takes the cells of the group
nearest to the logic it changes.

Group mix
~~~~~~~~~

The mix is sized for three typical small fixes, with a few cells to spare:

- One more status bit with its register: a flop, an OR gate for the set term and an AND gate (or a NOR with an
  inverter) for the clear.
- A changed comparison, such as ``>`` that should have been ``>=`` or a different constant: an inverter per changed
  bit, an XOR to flip a bit under a condition, and a NAND or NOR to add or drop an equality term.
- A counter that saturates instead of wrapping: a NAND and NOR tree that detects the last value (three gates for four
  bits, or the incrementer's own carry out where one exists) and an AND that drops the count enable, or a mux that
  holds the value.

======================  =====  ====================================================
Cell                    Count  Use
======================  =====  ====================================================
``sg13g2_sdfrbpq_1``    2      new state, with reset and scan like every other flop
``sg13g2_nand2_1``      3      conditions, detection trees
``sg13g2_nor2_1``       3      conditions, detection trees
``sg13g2_and2_1``       2      enables, clear terms
``sg13g2_or2_1``        2      set terms
``sg13g2_xor2_1``       2      bit flips, equality terms
``sg13g2_mux2_1``       2      hold or select a value
``sg13g2_inv_1``        3      polarity
``sg13g2_buf_2``        1      a longer new net
``sg13g2_tielo``        5      hold the 36 inputs low, at most eight each
======================  =====  ====================================================

A group is 25 cells and 334 um2. Wider fixes take cells from two neighbouring groups.

Reach and count
~~~~~~~~~~~~~~~

A fix lengthens the paths it touches by its own gates and by the wire out to the group and back. Three ``_1`` gates
in series add about 0.42 ns at the slow corner into light loads, and each micrometre between the fixed logic and the
group adds about 2.2 ps, for two ``_1`` drivers each pushing 0.17 fF/um of wire (an estimate from the slow Liberty
and the flow's wire RC, typical extraction only). We let a fix take 1.5 ns of the path's slack. In r12's engine, on
its extracted slow-corner wires, 94% of the registers of the control units (2,335 of 2,478) had at least 2 ns of
setup slack, and most of the rest are the bank read-data registers, which a control fix does not lengthen. The
1.5 ns allows 490 um, and with a fifth of that kept for detours the reach is 400 um, measured as a Manhattan distance
from a unit's cell to the nearest group.

The groups of a unit are placed by k-means over the unit's cells, and the count of each unit is the smallest that
keeps every one of its cells within the reach. The placement stage measures it and stops when a unit has a cell out
of reach. In r13 the farthest engine cell was 343 um from a group (in the buffer unit, whose cells line the memory
band) and the farthest top cell 364 um (in the reorder control).

========  ======================================================  ======  =====  ========
Level     Units and groups                                        Groups  Cells  Area
========  ======================================================  ======  =====  ========
Engine    input 2, buffer 3, solver 3, BM 3, Chien control 3,     18      450    6,009 um2
          output 3, syndrome 1
Top       distributor 3, reorder 5, ring 2, registers 1 on        17      425    5,675 um2
          ``clk`` and 2 on ``axi_clk``, ingress 1, egress 3
========  ======================================================  ======  =====  ========

That is 2.3% of the engine's placed cells and 2.8% of the top's, close to the usual 2%. The top's units are spread
along the band under the engines (the reorder control sits at four banks across 3 mm), which takes more groups than
its cell count alone would. The Chien datapath (``g_point``) is left out of the Chien unit, so its groups sit with
the search's control, and the syndrome unit, which is almost all datapath, has one group. At the engine's 52%
target the spares add 0.5% of the core, and the floorplan check now judges the utilization with them.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every gate input and each flop's D is held low by a tie cell of its own group, with at most eight inputs on a tie,
since the kit's fanout limit of 8 holds on tie nets too. The tie nets stay inside the group, whose cells lie within
about 45 um of each other, and signals route on Metal2 to Metal5, so each input is reached from Metal2 through its
own Via1. In r13 the engine's 90 tie nets had exactly one Via1 for each of their 738 pins, ran on Metal1 to Metal3,
and eight of them also crossed on Metal4. An ECO frees an input by cutting its Via1 or Metal2 stub, and leaves the
rest of the tie net as it is. Outputs are left open.

The spare flops are clocked by the ungated clock of their unit's domain and reset by the unit's reset, as a new
status register would be. They are on the tree like any register, so an ECO that uses one never touches the clock
tree, and the reset, unlike a tie, could not be reached by a short metal change. The top's register unit has groups
on ``axi_clk`` as well, with that domain's reset. The flops join the scan chains, which are stitched after the spares
go in, so they are tested like every other flop, and a fix that uses one leaves the chain as it is, since its Q
still feeds the next flop's scan input. No spare flop is left off a chain.

The clock costs power. In r13 the engine's 36 spare flops took 0.18 mW and the tree grew by 21 ``sg13g2_buf_16``
leaves to reach the groups, another 0.53 mW, so the engine's sign-off power rose from 11.80 to 12.44 mW (5.4%).
Hanging the spare flops on existing leaf nets after the tree is built would save most of the tree's share, and is
not done yet.

Placement and protection
~~~~~~~~~~~~~~~~~~~~~~~~

The spares go in after global placement and before the chains are stitched. Each group starts at the unit cell
nearest its cluster's centre, which keeps it off the macros, and is legalized with every other cell locked, so the
placement around it does not move. Every spare is then fixed (FIRM), and the gates and ties are dont_touch. The
flops are not, since the tree builder must connect their clock pins (a dont_touch flop stops it). From placement
on, every stage of the flow checks each group (its count, masters, status, ties, clock and reset) and stops on any
change. Names follow ``spare_<unit>_<n>_<kind><i>``, with ``spare_<unit>_<n>_low<k>`` for the tie nets, so an
ECO's frozen-layer check can match them as ``spare_*``.

RTL freeze
----------

The RTL was frozen at commit ``e56f65e``, after BM was folded onto three shared multipliers (R16).
Both levels were taken to GDS on it. From here an RTL change needs a reason from a report, a review or a failing test,
and the change and its reason go into the run record that found it.

Changes after the freeze:

- The engine's assertions wait for a first reset (``reset_seen`` in each engine unit with assertions). The reason
  is that the top's gate-level simulation in the first full sign-off run (r06) failed from random and all-ones
  starts, because an engine assertion fired in the cycles before the engine's reset arrived through the top's reset
  pipeline. The register has no reader, and synthesis drops it. Even so, the engine's netlist moved from 15,228 to
  15,812 cells (logic area 257,326 to 260,893 um2), which changes its outline (r07).
- The AXI4-Lite outputs all come from ``axi_clk`` registers. The reason is that at sign-off of the routed top (r08)
  the three ready outputs missed their output budget by 0.087 ns. They were combinational from the core's reset state,
  and ``u_reset/core_settled`` is a ``clk`` register that launches in the middle of an ``axi_clk`` cycle, so against
  the 7.0 ns output delay the path had only about 1.2 ns. Each ready is now a registered pulse of one cycle, raised
  after the slave has seen the valids, so a transfer is accepted one ``axi_clk`` cycle after it is first offered. The
  ready registers see the core's synchronizer output directly, and the core reset passes three more ``clk`` stages
  before any core register, which delays the core reset by three cycles in both directions. ``core_settled`` is gone.

Verification
------------

Each level's bench runs are listed in its design description, and the sign-off command runs them, measures their
coverage and runs them again against its own sample of mutants. Most mutants are killed by some run. The few that
survive change no value that reaches a pin, and the reason for each is given here, so that a new survivor can be told
apart from a known one.

- A clock gate whose enable is stuck at 1 (a ring stage's gate at the top, the buffer's bookkeeping gate at the
  engine, where the mutant sticks the ``~reset_n`` term). The gated registers load their own next-state values, and
  with no event at their inputs those equal what they hold, so only clock power changes. At the bookkeeping gate a
  slot whose words and status record have both been seen is freed in the same edge, so the state in which the
  registers would change on their own never lasts a cycle.
- ``u_solver.second_enabled`` without a reset. It is read only through ``match_second`` while the readout runs, and
  every readout starts with ``take``, which loads it. The reset value of the locator it guards matches no position.
- ``u_output.prefer_solver`` without a reset. It decides only between a clean and a solver sector that are ready in
  the same cycle. After a reset the first sector's result is ready alone and starts the stream at once, because the
  next codeword enters the syndrome stage only after that result has left it and takes at least 133 cycles to
  arrive. That first start writes the register.
- The top ring's middle transport stage without a reset. In the netlist its next-state logic clears it at the first
  clock edge inside a reset, since the stages on either side are reset and every core reset spans at least one edge.
  The RTL form of the mutation keeps the value through the reset, and the top run ``test=core_reset`` kills it with
  a reset in each of the last cycles before a status record reaches the ring, on every engine.
- Bank 1's write enable inverted in one engine of the top. No engine at the top holds more than four codewords
  (the interface specification's buffer depth), so bank 1 is never used there, and the mutant's stray writes land
  only in bank 1, which is never read. The same mutation in the engine's own bench fails run ``test=bank1`` at the first word read
  from bank 1.
- Bit 18 of a corrected-bit counter stuck at 0. Only a run that corrects more than 2^18 bits in one engine reaches
  it. ``make bench-top BENCH_TOP_RUNS=corrected`` does and kills it, but it takes about 17 minutes, so it is not one
  of the sign-off runs.
