.. =============================================================================
.. 03_cluster_trial_placement.rst  -  cluster placed with a stand-in tile
.. =============================================================================

=================================================
Run 03: Cluster Trial Placement and Global Route
=================================================

The cluster (commit ``bd72e22``, RTL of ``5281f48``) was placed on the L
outline with a stand-in tile view of the plan's 156 by 104 um size, before
the tile's own views existed. Placed setup at SS met the target, but a trial
global route did not come near routing.

1. Failing figures
==================

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Value
   * - Placed setup WNS / TNS at SS
     - -30.0 ps / -224.8 ps
   * - Global route overflow
     - about 285,000 tracks
   * - Die area above capacity
     - 16%
   * - Worst spot
     - 1792% at (167.6, 232.6) um, the notch's inner corner

2. Diagnosis
============

All six 256-bit result buses met one OR-merge at the inner corner, and the
result stages were pulled away from their tiles towards it. At one height of
the spine (y = 120 um) about 1,650 nets crossed a 12 um channel that holds
about 570 vertical tracks: 380 from tiles to their result stages, 372 into
the merge, 213 from the output FIFO, 168 broadcast and 139 weight-load nets.
M7, which runs over the tiles, was only 23.6% used.

3. Fix
======

The result gather became a registered OR chain that follows the floorplan
(commit ``3a209c7``): tiles 0 and 2, then 1 and 3, up from the south, tiles
5 and 4 down from the north, ORed at the corner into the output FIFO. At most
one result bus now runs along any stretch of the spine. The drain latency
grows by one cycle to 21, and the FIFO to eleven entries. The design review
lists the change.
