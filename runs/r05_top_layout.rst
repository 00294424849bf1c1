r05: the top routed on the engine's views
=========================================

The top was taken from its floorplan to GDS on the engine's abstract and timing views of r04. Its clock tree and its
global route needed changes. Its timing repair after routing did not run, so the routed timing is reported as it is.

Clock tree
----------

The top's tree reaches the registers of the top logic at about 2.5 ns at the slow corner, while an engine's registers
sit 1.41 ns (its slow view's mean arrival) behind its clock pin. No net of the top's tree near an engine was early
enough, and tree nets 3 mm away arrived 0.4 to 0.8 ns late through their long wires. Each engine is now fed by a
separate trunk from the clock pin, with an ``sg13g2_buf_16`` every 600 um. The tree's root is delayed by buffers until
no engine is late, and engines that are early are padded. ``axi_clk`` has a separate tree, 1.6 ns faster than the one
for ``clk``. Its root carries 20 buffers, which bring its registers to the mean of the ``clk`` registers, as the
synchronous paths between the clocks need. The five SRAMs hang on the tree like the engine's banks.

.. code-block:: text

   clock: clk registers from 2.282 to 2.711 ns, mean 2.501 ns after the tree
   clock: partitions' registers at 2.823 ns at the latest, root delayed by 1 buffers
   clock: axi_clk registers from 2.935 to 2.940 ns, mean 2.937 ns after 20 root buffers
   clock: clk registers from 2.777 to 3.256 ns, mean 3.002 ns after the macros
   clock: u_engine0/clk at 1.523 ns, its registers at 2.935 ns
   clock: u_engine3/clk at 1.484 ns, its registers at 2.895 ns

The engine views give 1.414, 0.897 and 0.621 ns at the slow, typical and fast corners. The trunk and the tree are
built at the slow corner only, so the engines' arrival at the fast corner relies on the buffers scaling alike.

``scan_en`` travels 3.5 mm to the far engine and then fans out inside it, which takes more than a functional cycle.
The flow's constraints give it four ``clk`` cycles (34.8 ns). In this run, and up to r15, both sign-off modes held it
constant by case analysis (0 in ``func``, 1 in ``shift``), so its switching was timed in neither. From r16 the
``shift`` mode leaves it free and times it against its 10 ns pin budget at the 40 ns shift period.

Global route
------------

With the engine's layer reserves the top's global route stalled: after three passes 77 cells overflowed, all
horizontal, on Metal3 and Metal5 in the middle of the band under the engines, where the engines' buses run east and
west. Metal2 and Metal4 were 25% and 5% used. With reserves of 0.3, 0.1, 0.1 and 0.05 on Metal2 to Metal5 the route
has no overflow.

Timing after routing
--------------------

The ECO stage repaired the antennas (49 after detailed routing, none after three rounds), then read from the
extracted wires:

.. code-block:: text

   eco: round 1, setup -0.107 ns, hold -0.165 ns, 90 slew and load misses from the extracted wires

Its repair and reroute then crashed the detailed router in pin access (signal 11 in ``drt::FlexPA``), as repair on a
routed database had done in the engine before the guides were cleared. The top's ECO therefore stops after the
antenna repair (``eco_timing_repair 0``), and the final database is the routed one. The misses are listed in
``signoff/pending`` with the sign-off run's figures (r06).

Results
-------

=================================  ==========================  ===========================================
Figure                             Top                         Source
=================================  ==========================  ===========================================
Setup slack, slow corner           -0.05 ns (TNS -0.07 ns)     final stage, the flow's SPEF
Hold slack, every corner           -0.16 ns                    final stage, the flow's SPEF
Global route overflow              none                        route stage
Antenna violations                 none after three rounds     ECO stage
Scan chains 8 and 9                2,226 and 47 flops          ``make scan-sim-top``
Channels between engines           12.96 um                    ``check-final-top``
=================================  ==========================  ===========================================

The top was built stage by stage in the working tree. The stages from floorplan to routing used the flow between
``5f2b8f3`` and ``ff959ef`` on the views of the engine's first final database, and the ECO and final stages used
``4d35aca``. The ECO's first attempt, with timing repair, crashed, and the database that this attempt wrote after the
antenna repair is the final one. The engine's views of r04 replaced the first ones before the sign-off run.

.. image:: img/r05_top_final.png
   :width: 100%
