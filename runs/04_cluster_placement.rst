.. =============================================================================
.. 04_cluster_placement.rst  -  cluster placed with the tile's own views
.. =============================================================================

=================================
Run 04: Cluster at Placement
=================================

The cluster (commit ``0f5ed53``, chained gather of ``3a209c7``) was placed
with the tile's own views, 162 by 108 um. The bounding box grows to 347.976
by 479.79 um with the notch above x = 173.988 um and y = 239.86 um, and the
L outline is 125,210.5 um2. Every channel is 12 um or narrower (south band
11.76, spine 11.988, front band 11.956).

1. Changes and their causes
===========================

Each change was judged at global route from the congestion map and the
picture of cells by unit.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Change and reason
     - Placed WNS
     - Overflow
   * - Previous scripts with the real views
     - -49.4 ps
     - 180,454
   * - Pins spread along the notch edges in lane order, front end, hub,
       chain stages and FIFO halves held in their channels during global
       placement
     - -58 ps
     - 92,000
   * - Signal wires estimated at M4 to M7 resistance, so repair no longer
       packs buffers along the spine
     - +26.9 ps
     - 79,300
   * - Buses that cross a tile ride M7 between fixed repeater pairs
     - +23.9 ps
     - 56,100
   * - Result pins level with the channels, hop over tile 0 for the south
       chain
     - +13.1 ps
     - 23,291

2. Result
=========

Lines from ``build/mxu_cluster/place/summary.txt`` of the CI build of commit
``9a0668c``, with the tap fix::

   outline area                   125210.5 um2
   cells                          37045
   utilization of the channels    37.0 %
   flavor SL                      2398 (6.5 %)
   setup WNS                      1.5 ps
   setup TNS                      0.0 ps

The router's resource table after the trial global route of the same
build::

   M7    2967442   400004   13.48%   0 / 1 /  1
   Total 5668456  1373489   24.23%  11 / 8 / 24798

3. Open
=======

The global route still overflows by 24,798 tracks (3.3% of the die; 23,259
in the run of ``0f5ed53``), and setup after it reads -79.2 ps, because nets
detour around the overflow.
Detailed routing is not started. The remaining overflow lies where the
floorplan leaves no room: the inner corner, where the front band is 78%
full of cells, the stretch of spine beside tile 5 (its only way in carries
its buses out and its results back), and the junction of the two lower
channels. About 570 wires must pass each stretch of spine against about 570
vertical tracks. Two proposals follow from the map: clock gates for each
output FIFO entry in place of 2,816 enable muxes in the crowded west
channels, and result ports on tile 5's lower edge.
