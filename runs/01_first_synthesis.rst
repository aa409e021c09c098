.. =============================================================================
.. 01_first_synthesis.rst  -  first synthesis of both levels
.. =============================================================================

======================================
Run 01: First Synthesis of Both Levels
======================================

The tile was synthesized at 666.67 ps at SS, at full size with ``COLS = 8``,
as soon as its RTL was complete (commit ``b3b0bb1`` and the RTL just before
it). The top was synthesized with the six tiles as black boxes (commit
``5281f48``).

1. Figures
==========

The cell counts below include every cell of the netlist. The estimate is the
synthesis tool's own layout estimate of the worst setup slack.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - Cells
     - Registers
     - Estimated slack
   * - Tile, first complete RTL
     - 41,901
     - 7,789
     - -52 ps
   * - Tile, after the RTL fixes below
     - 38,877
     - 8,465
     - +2 ps
   * - Top, tiles as black boxes
     - 26,686
     - 9,007
     - +12 ps
   * - Top, after the chained gather (run 03)
     - 25,625
     - 9,835
     - +6 ps

2. Diagnosis and fix
====================

The tile missed by 52 ps in the dense array and the outlier path. The per-lane
INT4 clamp of the stationary weights sat inside the product stage, and each
column reduced 32 products in one cycle. The RTL now registers three-lane
partial sums (eleven a column), sets an in-range flag for every weight at the
swap so the clamp leaves the product stage, Booth-recodes the residuals in c7,
and registers the four weight-outlier products before the merge.

The sizing parameter stays at ``COLS = 8``. The tile lands at 38,877 cells
against the 45,000 estimate and the 90,000 planned size, so the planned size
needs no correction. Both levels stay far under the 110,000 cells that fit
one sign-off run on this machine.

3. Not checked here
===================

The tool's plain ideal-clock report reads -1,059 ps on the tile, from the
column-mask nets with 34 loads each that synthesis leaves for placement to
buffer. It is not a real path, and placement (run 02) meets the clock.
