r01: first synthesis of both levels
===================================

The full-size RTL was synthesized at both levels with yosys (hierarchy kept, the RTL's clock gates kept, macros and
the engine as black boxes at the top), on the commits that added the RTL (``feb1be5`` for the figures below). The
counts leave out buffers and ties, as the sign-off command's ``logic_cells`` does.

=============  ===========  ==============  =========  ===========  ==========
Level          Logic cells  Logic area um2  Registers  Clock gates  Estimate
=============  ===========  ==============  =========  ===========  ==========
bchd_engine    25,639       373,045         2,510      16           17,500
bchd (own)     7,811        159,704         2,273      68           12,000
=============  ===========  ==============  =========  ===========  ==========

The engine is 47% over its estimate at ``CHIEN_BITS`` = 8. The first synthesis of the engine gave 26,373 cells, and
the solver (3,758 to 2,671 cells) and the syndrome unit's XOR form (3,074 to 2,682) were reworked before the count
above. Per unit, from the engine's report:

=================  ======  =====
Unit               Cells   Flops
=================  ======  =====
engine_bm          13,415  1,016
engine_chien       4,564   393
engine_syndrome    2,682   331
engine_solver      2,671   234
engine_output      1,590   356
engine_buffer      532     120
engine_input       184     60
=================  ======  =====

BM holds half of the engine. At two cycles an iteration it needs about 25 general 13x13 multipliers of about 450
cells each, and finishes a sector in about 24 cycles, against the 532 cycles of the Chien search that it only has to
overlap. The Chien width stays at 8, since the mixed rate rules out anything lower (design review R2). We therefore
look for the saving in BM, which is folded onto a few shared multipliers (run r03). Function is not cut and nothing is
padded.

Outline
-------

The engine's outline is derived from 52% utilization by the floorplan stage, which prints its inputs:

.. code-block:: text

   outline: cells 373247 um2, macros 301300 um2, utilization 0.52
   outline: core 1025.76 x 1266.30 um, die 1035.36 x 1273.86 um, column 325.27 um
   outline: engine pitch at the top 14 straps (1075.20 um), channel 39.84 um, top 4270.56 um wide, band 423.36 um
   outline: core 4260.96 x 1697.22 um, die 4270.56 x 1704.78 um, aspect 2.505

The engine is wider than the plan's 1,000 um because its height at 52% would otherwise leave no room for the top's
band under a 2.5:1 outline, and its pitch at the top is a whole number of TopMetal1 strap pitches (76.8 um) so that
the top's straps run over the engines' straps. The plan's first estimate (about 1,000 by 1,210 um, die about 4,120 by
1,650 um) is replaced by these figures until the folded BM changes the cell area.

Timing was not checked here (see r02). Neither was the top's cell count with the engines, since the limits count the
cells of each level alone.
