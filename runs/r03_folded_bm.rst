r03: folded BM and the outline it allows
========================================

BM was folded onto three shared multipliers (design review R16), which took the engine from 25,665 to 15,228
synthesized cells (15,202 logic cells, 257,326 um2), under the plan's 17,500. The same run settled three floorplan
points, and both levels were placed again on the new netlists.

=============  ===============  =============  ==============
Unit           Cells before     Cells after    Flops after
=============  ===============  =============  ==============
engine_bm      13,415           2,824          785
bchd_engine    25,665           15,228         2,279
=============  ===============  =============  ==============

Outline
-------

With the smaller engine the first derivation kept the 14-strap engine pitch of r01, because the bank, its halo and a
280 um logic column came to 990.1 um, 1.7 um over what a 13-strap pitch (998.4 um) allows with a 10 um channel. The
die then stayed 4,270 um wide and the band under the engines grew to 639 um, with the top at 30% utilization. A
column of 275 um fits the 13-strap pitch and is as good for routing, so the engine is now 985 um wide and the top
3,990 um.

The derivation also ignored the scan swap, which adds 33,080 um2 to the engine because every plain flop becomes its
scan twin. The placed engine therefore came out at 56% instead of 52%. The floorplan stage now sizes the outline for
the netlist as placed:

.. code-block:: text

   outline: synthesized cells 257525 um2, scan swap adds 33080 um2
   outline: cells 290605 um2, macros 301300 um2, utilization 0.52
   outline: core 975.84 x 1168.02 um, die 985.44 x 1175.58 um, column 275.35 um
   outline: engine pitch at the top 13 straps (998.40 um), channel 12.96 um, top 3990.24 um wide, band 412.02 um
   outline: core 3980.64 x 1587.60 um, die 3990.24 x 1595.16 um, aspect 2.501

The floorplan check now measures utilization on the scan-swapped netlist (51.9%), and reports 52.8% after placement
and repair.

AXI4-Lite ready path
--------------------

The top's worst path is still the one from the core reset to the AXI4-Lite ready outputs (r02). With the
synchronizer placed freely it read -0.24 ns. Fencing ``u_reset`` into a 40 um strip at the west end of the logic
channel, beside the AXI4-Lite pins, gives -0.15 ns. The rest is logic depth, six gates from ``core_settled`` to
``s_axi_awready``, because synthesis has no budget for the path. The target of this stage is met, and the clock
tree's repair is expected to take the rest.

=============  ========  ========  ========  ===========  =====================  ============
Level          WNS ns    TNS ns    Overflow  Utilization  Die um                 Placed cells
=============  ========  ========  ========  ===========  =====================  ============
bchd_engine    +0.87     0         0.194     52.8%        985.44 x 1,175.58      16,591
bchd           -0.15     -0.28     0.194     51.0%        3,990.24 x 1,595.16    9,120
=============  ========  ========  ========  ===========  =====================  ============

The figures come from the placement of commit ``b9f291e``. The block holds 4 x 16,591 + 9,120 = 75,484
placed cells before the clock trees, against the estimate of 82,000. The top's utilization counts its own cells and
macros over the core outside the engines.

.. image:: img/r03_engine_place.png
   :width: 45%

.. image:: img/r03_top_place.png
   :width: 90%

Not run: clock trees, routing, hold, the fast corner and the engine's timing view at the top.
