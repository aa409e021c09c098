.. =============================================================================
.. 17_cluster_result_buffers.rst  -  result buffers below the stretch, regions
.. =============================================================================

=====================================================
Run 17: Result Buffers Below the Stretch, and Regions
=====================================================

Run 16 left the global route after the tree 755 tracks over capacity: 231
just above the row-free stretch of the spine beside tile 5, 214 in the front
band's neck at the inner corner, and about 110 at the mouth of the channel
below tile 5. This run takes the first of these away, tries two ways at the
neck, and tries twice to keep the floorplan's regions through legalization,
which the closure plan asks for (placement that repeats). Every trial starts from
the head of run 16, ``39c6c36``; the tile's views are unchanged.

1. Change (``99d5f1a``)
=======================

The placer and every repair stood the buffers of tile 5's result pins at the
top of the stretch, next to the pins, since the stretch has no rows: 157 of
them after the repairs of placement in run 16. In G, 149 were moved at
global placement, and 8, 146 and 136 more before the legalizations of the
placement stage, after its setup repair, and of the tree stage, since each
repair buffers those wires again at the pins. Their loads are the gather's
stage-3 registers below the stretch, so each wire ran up past the pins and
down again. Each cell on the way from a result pin, up to three deep, now
starts just below the stretch before global placement ends and before each
legalization (``lower_result_buffers`` in the cluster's ``load.tcl``).

2. Trials
=========

Overflow in tracks, of the trial global route before the tree and of the
global route after it; setup in ps at SS with ideal clocks on the trial
route.

.. list-table::
   :header-rows: 1
   :widths: 40 12 11 12 25

   * - Trial
     - Trial route
     - Setup
     - After the tree
     - Where, after the tree
   * - Run 16 (``84c65d9``)
     - 501
     - +16.9
     - 755
     - neck 214, above the stretch 231, mouth below tile 5 117, spine at
       tile 4's foot 66
   * - G: result buffers below the stretch (taken)
     - 277
     - +23.5
     - 666
     - neck 245, above the stretch 0, mouth 165, tile 4's foot 160
   * - G2: as G, each buffer beside the registers it feeds
     - 385
     - +9.9
     - 806
     - neck 409, above the stretch 0, mouth 83, tile 4's foot 179
   * - N: no rows in the neck (x 180 to 192 um), its M5 and M6 straps
       cut, weight pins east of it
     - 887
     - +0.8
     - 1,722
     - neck 22, east of it 1,040, above the stretch 284, mouth 96, tile
       4's foot 106
   * - N with G
     - 934
     - -9.8
     - 1,441
     - neck 13, east of it 1,094, above the stretch 0, mouth 140, tile
       4's foot 37
   * - K: regions kept through legalization
     - 94,676
     - -1,444.6
     - not run
     - everywhere; see section 3
   * - K2: as G, every row in a region and each cell in the region under
       it, the groups only while a legalization runs
     - 406
     - -19.6
     - 1,131
     - neck 379, above the stretch 0, mouth 155, tile 4's foot 265

The places are 12 um squares or pairs of them: the neck at x 180 to 192 um
and y 228 to 240 um, east of it x 192 to 204 um and y 216 to 240 um, above the stretch x 156 to
180 um and y 396 to 432 um, the mouth below tile 5 x 156 to 180 um and y 348
to 372 um, and the spine at tile 4's foot x 156 to 180 um and y 252 to
288 um.

G was taken to the routed design: the flow's final setup +2.5 ps and hold
+8.3 ps at FF, no router violation, and sign-off's ``--only
slack,electrical`` on it read setup +7.6 ps and hold +6.1 ps (run 16: +5.4
and +2.4), with every slew met. In G the stretch's top no longer overflows;
the 529 cells that then stood in the spine at the mouth below tile 5 (385
of them the placer's buffers) crowd its 12 um, which G2 relieved (165 to 83
tracks) by starting each buffer beside the registers it feeds. G2's neck,
which it does not touch, read 409 tracks against G's 245, so its total was
worse. On builds that leave the neck as it is, its overflow read 271, 160
and 259 tracks on the trial route and 214, 245 and 409 after the tree (run
16, G and G2; 319 after the tree in run 16's trial that lowered the buffers
at global placement alone), more than any of these trials changed elsewhere.

3. Regions through legalization (K)
===================================

Trial K kept the regions after global placement, and before each
legalization gave every cell outside all groups to the region under it, so
that the legalizer would keep a unit's cells in its band and let port,
repair and clock buffers stand beside their nets. The legalization of the
placement stage moved cells by 204,715 um in all against 17,520 um in run
16 (4.9 um against 0.4 um on average, at most 236.7 um against 85.3 um).
Registers alone fill half or more of several regions (front end 68%, the
FIFO's high half 71%, each slice of its low half 63%, tile 0's branch 61%,
tiles 2 and 3's 50%), and the legalizer keeps every cell outside a region
out of it, so the cells in the spine between regions had nowhere near to
go: ``u_bcast.bc_overwrite[3]``, for one, moved from (171.9, 124.9) to
(112.3, 8.1) um. The trial route overflowed by 94,676 tracks and setup read
-1,444.6 ps (the gather's corner valid into the FIFO, through 28 buffers and
1,861 um of wire). K was stopped there.

Trial K2 gave every row a region: the floorplan's boxes, snapped to whole
rows, and one more region made of the rows outside them. Before each
legalization every cell joined the region under its centre (or the nearest,
for the 531 to 585 that global placement and the repairs left where no row
is), and after it the groups were taken off again, since with them in place
the placement stage's setup repair took back every rebuild of a long path
(-315.9 ps on the trial route in a first try). K2's legalizations moved cells
as far as those of G (17,643 um in all, at most 85.3 um), so regions can
stay through legalization once they cover every row; but its trial route
read 406 tracks and -19.6 ps, the route after the tree 1,131 tracks and
-82.0 ps (G: -39.6 ps), and its ECO ended at -8.8 ps of setup. It was not
taken.

The regions therefore place the units in global placement and are taken off
before the first legalization, as before. On run 16's final database,
24,733 of the 25,335 cells that the regions name (97.6%) stand within 1 um
of their region; the other 602 lie within 72 um of it, most of them in the
branch regions of tiles 0 to 3 (112 of tile 2's 640, 98 of tile 3's 642, 61
of tile 0's, 43 of tile 1's). Runs 13 to 17, each a small change to the
flow, all routed with no violation and read sign-off setup from +3.7 to
+7.6 ps and hold from +2.4 to +6.1 ps.

4. The neck
===========

In run 16's detailed route, 479 nets cross the front band at x 186 um on
M2, M4 and M6 (147, 211 and 134 wires), 442 at x 200 um and 369 at x
230 um: the hub's registers stand along the band, and each one east of a cut
sends its bit west across it. 323 of them are the hub's buses to the
branches of tiles 1, 3, 4 and 5 (weights 156, activations 131, the
broadcast's outlier values, lanes, rows and slots 36), which tiles 4 and 5 need and can
reach only through the neck; those of tiles 0 and 2 already leave east of
it over tile 3. N emptied the rows over 12 um of the neck, which then read
13 to 22 tracks of overflow after the tree, but some 440 nets still cross
the band at x 200 um (run 16's route), where the rows took the displaced
cells and the weight port, and the overflow moved there. The channel below tile 3, the only other way west, is
already 373 nets of about 500 tracks at x 186 um, and the spine beside tiles
1 and 3 above it 471 to 485 of about 612: neither can take the hub's buses
to tiles 4 and 5.

Nor is the overflow the global route's reserve. In any 12 um square of
this run's final database, wires shorter than a routing cell take at most
11.2% of M2's track length, 13.4% of M3's, 5.0% of M4's and M5's, 3.3% of
M6's and 1.0% of M7's, counted from the final DEF; the global
route holds back 20% of M2 and M3, 10% of M4 to M6 and none of M7, about
twice the densest share, as ``route_layers.tcl`` sets it, and on M3 less.
The detailed route of the same neck used 492 wires at x 186 um. The three
places that overflow (the neck, the spine at tile 4's foot and the mouth
below tile 5) carry 95 to 100% of their tracks in every build since run 15,
and the global route's count at the neck moved by up to 195 tracks between
builds that left the neck as it was.

The global route after the tree stopped removing overflow by itself after
24 of its 50 rounds, gaining next to nothing. Run again on this build's
tree with 100 and with 300 rounds, it ended at 672 and 650 tracks, so more
effort from the global router does not remove it either.

5. Run of record
================

Build of ``99d5f1a`` (``make route-cluster gds-cluster groute-cluster``,
then ``make handoff equiv-cluster views``; the Liberty views changed, the
LEF did not). The global route after the tree overflows by 666 tracks (755
in run 16), the trial route before it by 277 (501), where setup reads
+23.5 ps with ideal clocks. The flow's final setup is +2.5 ps and hold
+8.3 ps at FF (+19.1 ps at SS), with no router violation, 37,162 cells
(1,572 fewer than run 16) and 11.1% of them SLVT. ``signoff run
signoff/mxu_cluster.toml --record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.731% VDD, 1.845% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (570.4 mW)
   figures: setup_slack_ns=0.00761 hold_slack_ns=0.006101
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: levels, goals;
   not applicable: frozen, antenna, faults, record

Setup at SS passes by 7.6 ps at the weight port (``wgt_data[107]`` into
``u_wload.skid_q[107]``) and hold at FF by 6.1 ps at the activation port
(``act_data[102]`` into ``u_ingress.main_data_q[102]``); setup at TT by
91.2 ps and hold at SS by 20.2 ps. The clock's mean arrival at the port
registers is 523.5 ps at SS, 409.2 ps at TT and 348.2 ps at FF (564.3,
456.1 and 398.6 in run 16), the port registers lie within 11.3 ps of it,
and the worst clock-pin slew at TT is 53.7 ps. The drop is 1.731% on
``VDD``, at a repair buffer in the front band's neck, and 1.845% on
``VSS``, at a clock buffer in the spine beside tiles 0 and 2 (1.743% and 1.799% in
run 16).

The tile's run on the same build (``signoff run signoff/mxu_tile.toml``):
SIGNOFF OPEN, 29 passed, open on the outline goals alone, setup +17.5 ps,
hold +6.2 ps, drop 0.197% (VDD) and 0.192% (VSS). Version 1.6d of the
sign-off command still measures no ``width_um`` or ``height_um`` on either
level (tried again with ``--only placement,goals`` on both levels, and in
both full runs).

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +2.5 ps at SS (the weight port,
  read with the flow's stricter port reference, run 15), hold +5.6 ps at FF
  (a scan input inside tiles 0, 3 and 4); shift mode +942.3 ps and +5.6 ps.
- ``make check-power-ratio``: PASS, idle 9.1% (16.6 of 183.1 mW), masked
  56.6% (103.7 of 183.1 mW).
- ``make check-ir-sum``: PASS, 2.410% (VDD) and 2.547% (VSS) at 1.25 times
  full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 2.5 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-cluster``: equivalent.

``make correlate-cluster`` on the same build, in ps (clock columns: the top
registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   place         placement          86.8    179.3      6.9    ideal    ideal    ideal
   cts           placement          52.9    124.7    -17.2    485.6    488.4    516.4
   route_global  global_route      -39.6     48.2    -87.9    560.7    586.7    660.8
   route         extraction       -164.5     92.2    -19.3    496.2    505.4    541.1
   final         extraction          2.5     81.7      8.3    496.2    505.5    541.3

   less route
   cts           placement         217.4     32.5      2.1    -10.6    -17.0    -24.7
   route_global  global_route      124.9    -44.0    -68.6     64.5     81.3    119.7

The 95th percentile of setup and the clock read within a tenth of the
period (66.7 ps) of extraction after the tree, as in run 16, but the worst
setup does not: the routed design read -164.5 ps before its ECO on nine
ends, the column masks of tiles 4 and 5 (``u_jobctl.col_mask_q[42]`` into
``tile_col_mask[42]``, worst), whose wires the detailed route led round the
crowded neck: one net, whose two ends stand 87 um apart in the front band,
took 316 um of wire, 161 um of it on M7 down over tile 3 and back (74 fF,
328 ps of slew into its next buffer). The
ECO's first pass put those nets on faster layers (-147.6 ps), and its
repair rounds met them (+6.3 ps) before its hold and window passes. In run
16 the routed design met setup by 34.7 ps before its ECO.

6. Open
=======

- The global route after the tree still overflows, by 666 tracks: 245 in
  the front band's neck, 165 at the mouth of the channel below tile 5 and
  160 in the spine at tile 4's foot, each a cut that carries 95 to 100% of
  its tracks (section 4). The specification's 12 um channels and the
  outline leave no wider band, and no trial of runs 15 to 17 removed it;
  the detailed route closes it with no violation.
- The tree's estimate of the worst setup was 217.4 ps better than the routed
  design before its ECO, on the column masks of tiles 4 and 5 led round the
  neck (section 5); the 95th percentile was within 32.5 ps.
- Regions place the units in global placement and come off before the first
  legalization; kept through it with the rest of the rows unassigned, they
  broke the placement, and kept with every row assigned, the routed design
  missed setup after its ECO (section 3).
