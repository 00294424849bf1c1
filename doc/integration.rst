BCHD integration notes
======================

BCHD is delivered as one hardened block (``bchd``) that contains four placed copies of the hardened engine
(``bchd_engine``). This note lists what the chip must provide and what it can rely on at the block's boundary. Port
behaviour is specified in ``doc/interface.rst``.

Clocks
------

``clk`` runs at 115 MHz. ``axi_clk`` is ``clk`` divided by two outside the block, and its rising edges must coincide
with every other rising edge of ``clk``. Paths between the two clocks are timed as synchronous paths inside the
block, with 0.25 ns added to the setup and hold uncertainty between them in both directions. The chip must therefore
deliver the rising edge of ``axi_clk`` at its pin within 0.25 ns of the corresponding ``clk`` edge at its pin, at every
corner, divider delay and route variation included. The block's own insertion delays are balanced so that this
tolerance applies at the pins.

Both clocks must run while either reset is asserted, because each reset is synchronized to its own clock in both
assertion and release. A domain enters reset at the second rising edge of its clock after the reset pin falls.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite domain, both active low and asynchronous at the pins.
Either may be asserted alone. A core reset discards every sector in flight. If the flash interface keeps sending the
rest of a frame after the reset, the block takes that rest as a short frame and reports one uncorrectable sector for
it. At the egress, a sector that was in progress stops without ``out_last``: the buffer manager must discard any
unfinished sector when it sees ``out_first``.

Pins
----

==================================  ==============  =======================================================
Group                               Edge            Order
==================================  ==============  =======================================================
Ingress (``in_``)                   south, west     ``in_valid``, ``in_ready``, ``in_data[31:0]``, ``in_tag[11:0]``,
                                                    ``in_last``, from west to east
Egress (``out_``)                   south, between  ``out_valid``, ``out_ready``, ``out_data[31:0]``,
                                    reorder banks   ``out_tag[11:0]``, ``out_first``, ``out_last``,
                                    1 and 2         ``out_uncorrectable``, ``out_refresh``,
                                                    ``out_error_count[3:0]``, from west to east
``clk``, ``rst_n``                  south           west end of the egress gap
AXI4-Lite, ``irq``, ``axi_clk``,    west            from south to north in port-list order
``axi_rst_n``, test ports
==================================  ==============  =======================================================

The bits of a bus are placed in ascending order, bit 0 westmost on the south edge and southmost on the west edge.

The port budgets are 3.9 ns on the ingress, 4.35 ns on the egress and 7.0 ns on the AXI4-Lite ports and ``irq``,
input and output alike, counted from the mean clock arrival at the block's registers.

Power
-----

The block's supply pins are its vertical TopMetal1 straps for VDD and VSS. TopMetal2 is left to the chip and the
block has no shape on it. The block's static IR-drop share is 1.5% per rail inside ``bchd`` (top logic and engines
together are held to 3%), analysed with sources where the chip's horizontal TopMetal2 straps cross the block's
TopMetal1 straps, taking one VDD strap and one VSS strap in every 100 um of height.

Signals use Metal1 to Metal5 only.

Hand-off views
--------------

The hand-off is GDS, LEF abstracts, Liberty for the slow, typical and fast corners (each written in a session of its
own, so that the fast view keeps the fast clock-to-output), the final netlists with and without supply pins, SPEF for
the three corners (the slow one with 11% more resistance and capacitance than nominal, the fast one 11% less) and the
flow's SDC, all written from the final databases of both levels. ``make handoff`` builds them from a clean checkout
and collects them under ``build/handoff/<level>/``. The constraints of each mode are in ``constraints/`` and the pin
order is above. The timing views are written with the flow's constraints, in which ``test_mode`` is held at 0 and
``scan_en`` is free, so that they carry the scan paths too.
