.. =============================================================================
.. 08_cluster_congestion.rst  -  cluster global-route overflow cut by 87%
.. =============================================================================

=====================================
Run 08: Cluster Global-Route Overflow
=====================================

Run 04 left the cluster's trial global route 24,798 tracks over capacity,
in four places: the spine beside tiles 1 and 3 and beside tile 4, the
channel west of the inner corner, and the front band at the corner. The
nets in each place were classified by the register that drives them and
the units they reach, and each change below removes a named part of that
demand. Every figure is the trial global route of the placement, before
the clock tree, with the tile views of run 05.

1. Causes and changes
=====================

The spine carries about 570 vertical tracks. Beside tiles 1 and 3 it held
both tiles' 256-bit results on their way to the chain register (512 wires),
and beside tile 4 the results of tile 4 beside the broadcast and weight
buses to tiles 4 and 5 (566 wires). Tiles 0 and 2, and tiles 1 and 3, are
both requested directly or both through a relay, so a pair never returns a
beat in the same cycle. Each pair now shares one result stage across the
spine (an assertion in the gather holds this), and one bus leaves it. Tile
5's stage stands in the channel below it, and the high half of the north
chain is ORed there and hops down over tiles 4 and 1 to the FIFO's high
half, so only half of tile 4's results run down the spine beside it.

The channel west of the corner held the output FIFO's low half at up to 91%
cell density, placed entry by entry, so that its write bus and read
multiplexers crossed the channel many times. It is now cut into sixteen
slices of eight bits, each with all eleven entries, the read multiplexer
and the output register of its bits, and the merge gates and FIFO control
stand at the channel's mouth. In the front band the weight router's
registers had been placed east of their pins, so weights crossed the corner
two or three times; they now stand under their pins with the broadcast hub.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Change
     - Overflow
     - Horizontal
     - Vertical
   * - Run 04 (CI build of ``9a0668c``, rebuilt)
     - 24,798
     - 17,051
     - 7,747
   * - Shared stages for tiles 0 and 2, 1 and 3
     - 18,655
     - 13,704
     - 4,951
   * - Tile 5's stage in the channel below it
     - 16,627
     - 12,463
     - 4,164
   * - FIFO slices, weight registers under their pins (together)
     - 6,017
     - 2,097
     - 3,920
   * - High half of the north chain ORed below tile 5
     - 3,285
     - 2,460
     - 825

2. Tried and not taken
======================

- Broadcast and weight buses to tiles 4 and 5 hopped over tile 4 from the
  channel west of the corner: the vertical overflow went, but the channel
  could not take the buses' way west (12,592 and 16,025 with the hop's
  buffers at two places; weights alone 22,774 before the FIFO slices).
- The buses to tiles 0 and 2 hopped over tile 1 from the same channel
  instead of over tile 3 from the front band: 15,407.
- The high half of the result pins moved next to the low half: 3,538.
- The south hop's buffers moved 52 um east in the front band: 16,226 and
  20,194 in two runs.
- The gather's request hub and token pipeline moved from the front band to
  the FIFO's mouth: 7,872.

3. Result and what is open
==========================

Lines from the router's report of the trial global route (commit
``d791eb3``)::

   Total  5668355  ...  8 / 6 / 3285
   setup WNS  -51.9 ps     (placed: +0.7 ps)

The remaining overflow lies in the front band at the inner corner (x 180 to
216 um, about 1,600 tracks), where the broadcast hub, the weight router
and the hops to tiles 0 and 2 meet, and at the mouth of the channel below
tile 5 (about 1,400). Placement moves these figures by thousands of tracks
between runs with small changes, as the runs not taken show, so every
change was judged by its named cause as well as by the count.
