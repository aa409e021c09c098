.. =============================================================================
.. 05_tile_signoff.rst  -  tile routed to GDS and signed off
.. =============================================================================

==================================
Run 05: Tile Routed and Signed Off
==================================

The tile (commit ``685fc54``, with the cluster RTL of the commits after it,
since the tile is tested where it stands in the cluster's bench) was taken
through clock tree, routing, fill and GDS with ``make route-tile gds-tile
tile-views``, and the sign-off command was run once on the result with
``--record``. It gave SIGNOFF PASS.

1. Fixes on the way
===================

The first routed sign-off runs failed on four items, each fixed at its
cause before this run.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Figure
     - Cause and fix
   * - routing
     - 723 violations
     - M4 spacing at every pin of banks 0 and 2, whose origins were off the
       pin grid, and a 0.02 um gap between buffer 1 and the outlier list. Bank
       origins now go on a 0.432 um step, and the list keeps 0.1 um clear.
   * - ir
     - 0.51% against 0.3%
     - Cells at row ends beside the memories reached a strap only through the
       rails, and each memory draws its whole current at one point. Core and
       memory M5 straps went to a 1.35 um pitch, and the memories' clock
       buffers moved 3 um into the rows.
   * - electrical
     - 434 ps slew against 320 ps
     - Hold buffers on the bank write-mask nets. Electrical repair now runs
       again after each hold repair.
   * - gatesim
     - an assertion at time 0 on every random start
     - The cluster's gather checks ran before the staged reset reached them.
       Each unit's checks now start once it has seen its reset.

2. Result
=========

Lines from the sign-off run::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack at SS
     - +17.7 ps (``u_shadow.weight_in_range`` to ``u_dense.partial_c8``)
   * - Hold slack at FF
     - +5.3 ps
   * - Clock latency at SS, skew, port skew
     - 302 ps, 32.6 ps, 15.0 ps
   * - Clock-pin slew at TT
     - 44 ps (limit 60)
   * - Static drop at full load
     - 0.20% (limit 0.3%), 1.28 mV
   * - Power over the vector-phase window
     - 91.1 mW, of which 65.1 mW is the memories' estimate
   * - Utilization, cells placed, logic cells
     - 67.7%, 45,522, 38,583
   * - Coverage, lines and branches
     - 100% and 100%
   * - Mutants caught
     - 27 of 30, and 14 of 20 in control logic (bars 26 and 14)

3. Weaknesses and what was not checked
======================================

The control mutants pass exactly at their bar. The survivors are clock-gate
and read enables held on (they change power, not results), a drain reset
value that the cluster never uses, and lost reset forcing that only a random
start would show. The memories' timing views are typical only, so paths
that touch them are estimates with a 10% derate. The utilization rises from
the 64% target at placement to 67.7% after the clock tree and repair. The
drop is the tile's own share and does not yet include the cluster's grid.
