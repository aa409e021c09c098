.. =============================================================================
.. 02_tile_placement.rst  -  tile placed on its designed floorplan
.. =============================================================================

==========================
Run 02: Tile at Placement
==========================

The tile (commit ``75fc8bf``) was placed at full size on its designed
floorplan with ``make place-tile``. The outline is computed from the
synthesized area for 64% utilization and a 3:2 shape, which gives
162 by 108 um. The two weight buffers face each other across a 7.56 um pin
channel in a 49.4 um macro zone at the west end, the outlier list stands
beside them, and the four accumulator banks stand on the south edge.

1. Result
=========

The placed timing at SS includes scan flops, clock gates, 5% OCV, the 10%
derate on the memories and 20 ps of setup uncertainty. Lines from
``build/mxu_tile/place/summary.txt``::

   die                          162.00 x 108.00 um
   cells                        40781
   utilization                  64.0 %
   flavor SL                    0 (0.0 %)
   setup WNS                    14.7 ps
   setup TNS                    0.0 ps

The worst paths run from the stationary weights to the dense array's
partial sums through 14 to 19 cells. Eight scan chains of 1,058 or 1,059
flops are stitched by location. The floorplan check passes all 17 items on
the placed DEF, and the early sign-off run passes every group it runs.

2. Not checked here
===================

Hold is not judged before the clock tree. The tile's own IR drop was only
estimated in the layout tool (0.25% on VDD without the memories' power),
which set the M5 and M6 straps at a 2.7 um pitch.
