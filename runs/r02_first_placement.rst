r02: first placement of both levels
===================================

Both levels were taken through floorplan, scan swap, grid and global placement with timing repair, at the slow corner
with 5% OCV and 0.26 ns setup uncertainty, ideal clocks, scan flops and the RTL's clock gates (commit ``7b95f1a``,
engine as in r01). The top reads an abstract of the placed engine and has no timing view of it yet, so paths into and
out of the engines are not timed at the top.

The first top placement read -3.73 ns:

.. code-block:: text

   s_axi_wready (output)                   9.88   13.61   -3.73 (VIOLATED)
   s_axi_awready (output)                  9.88   13.60   -3.72 (VIOLATED)

The path started at the ``test_mode`` pin, which the place-and-route constraints left free, and ran through the reset
bypass to the AXI4-Lite ready outputs. It was timed against the functional budgets of 3.9 ns in and 7.0 ns out,
although ``test_mode`` is static in use, and in ``shift`` mode the path has a 10 ns budget of a 40 ns period. The
constraints for place and route now hold ``test_mode`` at 0 and leave ``scan_en`` free, so that shift paths still get
hold repair. The same placement timed with the ``func`` constraints had read -0.25 ns on the real functional path,
from the core reset synchronizer to the ready outputs.

=============  ========  ========  =========  ========  ===========  =========  =================
Level          WNS ns    TNS ns    Hold       Overflow  Utilization  Placement  Supplies
=============  ========  ========  =========  ========  ===========  =========  =================
bchd_engine    +0.88     0         not run    0.195     51.9%        legal      VDD, VSS joined
bchd           -0.04     -0.04     not run    0.193     43.9%        legal      VDD, VSS joined
=============  ========  ========  =========  ========  ===========  =========  =================

Overflow is the final density overflow of global placement, and no global route was run. The top's utilization counts
its own cells and macros over the core outside the engines.

The top's worst path is still the core reset to the AXI4-Lite ready outputs:

.. code-block:: text

   s_axi_awready (output)                  9.88    9.92   -0.04 (VIOLATED)
   s_axi_wready (output)                   9.88    9.89   -0.01 (VIOLATED)
   u_reorder/bank_read_data[58]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.10    6.94    1.16 (MET)

The ready outputs must be low in every ``axi_clk`` cycle during any part of which the core is in reset, and the core
enters reset at a ``clk`` edge that may fall in the middle of an ``axi_clk`` cycle. The path therefore starts at that
edge and has 8.695 - 7.0 - 0.51 = 1.19 ns for the register, the gating and the output. Both levels are within the 5%
target (-0.43 ns). The reset synchronizer should sit beside the AXI4-Lite pins on the west edge. Moving it there is
left to the clock tree and repair of the first full pass.

.. image:: img/r02_engine_place.png
   :width: 45%

.. image:: img/r02_top_place.png
   :width: 90%

Not run: clock tree, global and detailed routing, hold, the fast corner and the engine's timing view at the top.
