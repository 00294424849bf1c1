BCHD integration notes
======================

BCHD is delivered as one hardened block (``bchd``) that contains four placed copies of the hardened engine
(``bchd_engine``). This note lists what the chip must provide and what it can rely on at the block's boundary. Port
behaviour is specified in the BCHD interface specification.

Clocks
------

``clk`` runs at 115 MHz. ``axi_clk`` is ``clk`` divided by two outside the block, and its rising edges must coincide
with every other rising edge of ``clk``. Paths between the two clocks are timed as synchronous paths inside the
block, with 0.25 ns added to the setup and hold uncertainty between them in both directions. The chip must therefore
deliver the rising edge of ``axi_clk`` at its pin within 0.25 ns of the corresponding ``clk`` edge at its pin, at every
corner, divider delay and route variation included. The block's own insertion delays are balanced so that this
tolerance applies at the pins.

Both clocks must run while either reset is asserted, because each reset is synchronized to its own clock in both
assertion and release, and a core reset reaches the core registers only after the AXI4-Lite side has closed on
``axi_clk``.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite domain. Both are active low and asynchronous at the
pins, and the chip can assert them together or either one alone, in the middle of traffic. Each is synchronized to
its own clock inside the block, so a domain enters and leaves reset at edges of its own clock a few cycles after its
pin changes. Every AXI4-Lite output comes from a register on ``axi_clk``. A core reset first closes the AXI4-Lite
side, which then accepts no transfer, and reaches the core registers and the engines only after that. The AXI4-Lite
master therefore never sees an output change between its own clock edges, and no transfer is accepted while the
logic behind it is in reset. The exact edges are given in the interface specification, section Resets.

A core reset alone discards every sector in flight and clears the counters and the interrupt status. A reset of the
AXI4-Lite side alone returns ``REFRESH_THRESHOLD`` and ``IRQ_ENABLE`` to their defaults and leaves traffic running.
The neighbours see the following.

================  ======================================================  ============================================
Neighbour         Core reset alone                                        AXI4-Lite reset alone
================  ======================================================  ============================================
Flash interface   ``in_ready`` is low for the whole reset. If the         Nothing changes.
                  interface goes on with the rest of an interrupted
                  frame, the block takes that rest as a frame of its own
                  and reports one uncorrectable sector for it.
                  ``in_ready`` rises in the first cycle after the
                  reset, so a word offered then is accepted, and it
                  starts a frame.
Buffer manager    ``out_valid`` is low for the whole reset. A sector in   Sectors whose status is written after the
                  progress stops without ``out_last``, and the sectors    reset begins are flagged ``out_refresh``
                  that were in flight never come.                         against the default threshold.
AXI4-Lite master  No transfer is accepted, since the counters and the     A transfer in progress is dropped, no
                  interrupt status behind the registers are in reset. A   transfer is accepted, and ``irq`` is low.
                  transfer accepted before the side closed gets its       ``REFRESH_THRESHOLD`` and ``IRQ_ENABLE``
                  response. ``REFRESH_THRESHOLD`` and ``IRQ_ENABLE``      return to their defaults.
                  keep their values.
================  ======================================================  ============================================

The buffer manager must discard any unfinished sector when it sees ``out_first``, because that is the only sign of a
core reset in mid-sector at the egress. A transfer accepted at the edge at which the AXI4-Lite side enters reset gets
no response and has no effect, so a master that is not reset together with that side must not wait for it.

Pins
----

==================================  ==============  =======================================================
Group                               Edge            Order, west to east or south to north
==================================  ==============  =======================================================
Ingress (``in_``)                   south, west     ``in_valid``, ``in_ready``, ``in_last``, ``in_tag[0:11]``,
                                    half            ``in_data[0:31]``
``clk``, ``rst_n``                  south           west end of the egress gap
Egress (``out_``)                   south, between  ``out_valid``, ``out_ready``, ``out_first``, ``out_last``,
                                    reorder banks   ``out_uncorrectable``, ``out_refresh``,
                                    1 and 2         ``out_error_count[0:3]``, ``out_tag[0:11]``, ``out_data[0:31]``
AXI4-Lite, ``irq``                  west            ``axi_clk``, ``axi_rst_n``, then the channels AW, W, B, AR
                                                    and R, each with valid and ready ahead of its payload,
                                                    and ``irq`` last
Test                                west, north     ``scan_en``, ``test_mode``, ``scan_in[0:9]``,
                                    of AXI4-Lite    ``scan_out[0:9]``
==================================  ==============  =======================================================

The bits of a bus are placed in ascending order, bit 0 westmost on the south edge and southmost on the west edge.

Port budgets
------------

The block is timed against its neighbours' budgets, which the functional and shift constraints
(``constraints/bchd/func.sdc`` and ``shift.sdc``) set as the largest input and output delays below. An input delay is
the time after the clock edge at which the neighbour's signal reaches the pin, and an output delay is the time before
the next edge at which the neighbour needs it. The ready signals belong to the same neighbour as the data, so each
budget applies in both directions.

====================================  ===============  ===========  ============
Interface                             Clock            Input delay  Output delay
====================================  ===============  ===========  ============
Ingress, flash interface (``in_``)    ``clk``          3.9 ns       3.9 ns
Egress, buffer manager (``out_``)     ``clk``          4.35 ns      4.35 ns
AXI4-Lite (``s_axi_``)                ``axi_clk``      7.0 ns       7.0 ns
Interrupt (``irq``)                   ``axi_clk``                   7.0 ns
Every port in ``shift`` mode          both, at 25 MHz  10 ns        10 ns
====================================  ===============  ===========  ============

The smallest delay is 0 ns on every port, so hold is checked with the neighbour changing its outputs right at the
clock edge. The delays count from the mean clock arrival at the block's registers, so the chip's clock tree must
balance the neighbours' registers with the block's own. Every input is driven by an ``sg13g2_buf_4``, and every output
drives 10 fF, the egress outputs 20 fF. Setup is timed with 0.26 ns of uncertainty and hold with 0.05 ns, or 0.51 ns
and 0.30 ns between the two clocks, with 5% OCV. In the functional mode ``scan_en`` and ``test_mode`` are held at 0,
so the scan ports have no functional path. ``rst_n`` and ``axi_rst_n`` are asynchronous and have no budget. Inside the
block each is constrained to reach the first stage of its synchronizer within 4.0 ns. Until the block is signed off,
the README lists every budget that it still misses.

In scan test ``test_mode`` is held at 1 throughout. ``scan_en`` is 1 while the chains shift, falls after the last
shift edge and rises again after the capture edge, and the ``shift`` constraints time both changes in one 40 ns
cycle with the 10 ns budget above. The far engine's scan flops set the figure, since ``scan_en`` crosses the die to
them and then fans out inside the engine. In the flat timing of r17 the tester must have ``scan_en`` settled at the
pin 10.24 ns before the capture edge at the slow corner (3.94 ns at the fast corner), counted from the mean clock
arrival as every budget is. It may change again at the capture edge itself, since the hold check takes a change right
at the edge and passes with 0.387 ns to spare at the fast corner.

Pin order
---------

The order of the pins within each group is kept in ``constraints/bchd/pin_order.txt``, which the floorplan reads and
which is handed off with the block. The ingress and the egress each begin with their handshake and framing signals,
and the egress follows them with the sector's status. The tag and the data come next, with bits ascending from west
to east. The AXI4-Lite ports follow the channels AW, W, B, AR and R. These orders are our assumption for the edges of
the flash interface, the buffer manager and the interconnect, whose interface specifications were not available, so
the chip integration must confirm them.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, which run the full height of the block. They are 2.2 um
wide, and each net repeats every 76.8 um, with VSS and VDD straps alternating 38.4 um apart. The first VSS strap is
centred 24.0 um from the block's west edge and the first VDD strap 62.4 um from it, 52 straps of each net in all.
Inside the block the top's straps lie on the engines' own, which are placed on the same pitch (the first VSS strap
19.2 um from an engine's west edge), so each supply net of the block is one piece.

The chip feeds the block from horizontal TopMetal2 straps across it, VDD and VSS alternating, each net at a pitch of
100 um or less, with a via stack at every crossing with a block strap of the same net. The block's static IR drop is
analysed with its sources at those crossings and nowhere else (``make check-ir``), one VDD and one VSS strap in every
100 um of height, 50 um apart. Where the chip's straps will fall is not known, so the VDD strap is tried at 0, 25, 50
and 75 um from the block's south edge and the worst result is kept. From the crossings to any cell the drop is held to
3% of the supply per rail, 1.5% in the top's grid down to the engines' supply pins and 1.5% in the engines' own grid,
since the two drops add. The drop in the chip's own grid comes on top of that. In release 1.2 (r14), with the spare
cells in, the worst drops were 0.227% of VDD in the engine and 0.166% of VSS at the top, 0.349% of VDD for the two
together (0.246%, 0.166% and 0.342% in release 1.1, r12).

The sign-off command's IR check has no sources configured, so it feeds each net over the whole length of its
TopMetal1 straps. It passes at both levels in r11, r12 and r14, but it is the milder of the two analyses.

Layers
------

Signals are routed on Metal1 to Metal5. TopMetal1 holds nothing but the supply straps, and the block has no shape
on TopMetal2, which belongs to the chip. The LEF abstracts obstruct Metal1 to Metal5 over the whole block.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases and collects them, with the committed
constraints and pin order, under ``build/handoff/<level>/`` (``bchd`` and ``bchd_engine``). It runs the
withdrawn-macro check on every file it collects. The views of release 1.2 were made so in run r14, in which
every check of the sign-off command passed at both levels, as they were for release 1.1 in r12.

Release 1.3 changes only the top, by a metal-only ECO of release 1.2's routed database. ``make handoff-eco1``
collects the top's views of release 1.3 under ``build/handoff/bchd_eco1/``, made in the same way from the ECO's
database and named as the top's (``bchd.gds`` and so on). The engine's views are release 1.2's. A chip that already
holds release 1.2 takes release 1.3 as new Metal1 to Metal5 and Via1 to Via4 masks of the top. The top's ports,
pins and outline do not change.

==========  =========================  ===============================================================================
View        Files                      How it is made
==========  =========================  ===============================================================================
Layout      ``<level>.gds``            The final DEF streamed out by KLayout with the kit's cell and SRAM layouts, and
                                       at the top with the engine's GDS, so the top's file holds the whole block.
Abstract    ``<level>.lef``            ``write_abstract_lef -bloat_occupied_layers`` on the final database
                                       (``flow/lib/abstract.tcl``). The obstruction it also draws on TopMetal1 is
                                       removed, since the only shapes there are the supply pins. The engine's LEF is
                                       the partition abstract that the top is floorplanned, placed and routed with.
Timing      ``<level>_slow.lib``,      ``write_timing_model`` on the final database with that corner's SPEF
            ``_typ.lib``,              (``flow/lib/views.tcl``), each corner in an OpenROAD session of its own. With
            ``_fast.lib``              all corners loaded in one session the fast view took the slow clock-to-output.
                                       The top's views time the engines by the engine's views.
Netlist     ``<level>.v``,             ``write_verilog`` on the final database, without and with supply pins
            ``<level>_pg.v``           (``flow/lib/final.tcl``). The top's netlist instantiates ``bchd_engine``, whose
                                       contents are in the engine's netlist.
Parasitics  ``<level>_slow.spef``,     ``extract_parasitics`` with the platform's rules, scaled to 111%, 100% and 89%
            ``_typ.spef``,             of resistance and capacitance. The top's SPEF stops at the engines' pins.
            ``_fast.spef``
Flow SDC    ``<level>.sdc``            ``write_sdc`` of the flow's constraints as the final stage read them, which are
                                       the functional clocks and budgets with ``test_mode`` held at 0 and ``scan_en``
                                       free.
Mode SDC    ``constraints/``           The constraints of each mode as the sign-off configuration names them,
                                       ``func.sdc`` and ``shift.sdc``, with the two files they source, copied from
                                       ``constraints/<level>/``.
Pin order   ``<level>_pin_order.txt``  Copied from ``constraints/<level>/pin_order.txt``, which the floorplan reads.
==========  =========================  ===============================================================================

The timing views are written with the flow's constraints, so they carry the scan paths too. The mode files count the
budgets from the registers' mean clock arrival with a script of the sign-off command (its ``sdc.tcl``), so they can
be read only where that command is installed.

Estimates
---------

Some figures of the block rest on an abstract or on a single corner, and are estimates:

- The top's own timing sees each engine only through the engine's Liberty views and LEF abstract. Paths across the
  hierarchy are timed flat by ``make check-flat``, from the netlists and SPEF of both levels, at the slow and fast
  corners, and that is the figure the block is held to.
- The kit provides Liberty for the 512x32 and 256x32 two-port macros at all three corners (slow at 1.08 V and 125 C,
  typical at 1.2 V and 25 C, fast at 1.32 V and -55 C), so their timing is not typical-only. Their fast corner is
  colder than the cells' (-40 C), and hold at the fast corner pairs the two. Inside each macro the kit's model and
  LEF abstract are all that the flow sees.
- Power and static IR drop are computed at the typical corner only, for cells and macros alike, with the activity of
  each level's sign-off workload. The top's analysis lumps each engine's power on the engine's supply pins, and the
  engine's own drop comes from its own analysis.
