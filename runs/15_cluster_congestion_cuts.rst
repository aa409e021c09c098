.. =============================================================================
.. 15_cluster_congestion_cuts.rst  -  global-route overflow at three cuts
.. =============================================================================

==============================================
Run 15: Global-Route Overflow at Three Cuts
==============================================

Runs 12 to 14 reached the detailed route from a global route that overflowed
by 5,356 tracks after the clock tree (4,608 in the trial route before it).
Run 13 traced the overflow to three cross-sections that carry 90 to 107% of
their tracks. This run counts, at each of them, the nets whose pins lie on
both sides, removes the demand that has a named cause, and records what is
left. Trials A to D start from run 14's commit, ``81e2af0``, and E and F
from C's, ``fa14d56``; the tile's views are unchanged.

1. The three cuts
=================

Each count below is of nets with pins on both sides of the cut and at least
one pin in the band or channel that the cut crosses, on the placement of the
trial named; the tracks are the global route's capacity across the cut, and
the wires are those that run 14's detailed route laid across it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Cut
     - Nets
     - Tracks
     - Run 14's detailed route
   * - Front band at x 184 um (the neck at the inner corner)
     - 532 (A), 489 (C)
     - 508
     - 508 wires: M2 161, M4 214, M6 133
   * - Spine beside tile 5 at y 380 um
     - 587
     - about 620 with the M7 straps open
     - 617 wires: M3 291 of 333 tracks, M5 202, M7 124
   * - Channel below tile 5 at x 160 um (its mouth)
     - 541 (C)
     - 531
     - 498 wires at x 150 um

The neck carries the weight router's 145 bits and the broadcast hub's 127
dense bits to the spine, which no other way reaches, beside the hub's own
logic. In trial A, 113 of its nets crossed it twice, because a south hop
stood east of the hub register that feeds it, and all 48 column masks crossed
it from job control in the front band on their way to the six branches.

Every one of tile 5's 558 port wires passes the spine beside the tile below
its result pins, and the 40 tracks of the M7 straps there were the margin
that the stretch lacked.

At the mouth of the channel below tile 5, tile 5's results (or its stage's
outputs), tile 4's high half on its way to the chain register and the FIFO's
high half on its way to its pins all cross x 160 um. Wherever the stage
stands, at least 512 nets cross there.

2. Trials
=========

Overflow in tracks, and the flow's figures after the ECO, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Trial
     - Before the tree
     - After the tree
     - Flow setup
     - Flow hold
     - Slew misses
   * - Run 14 (``81e2af0``)
     - 4,608
     - 5,356
     - +5.4
     - +5.1
     - 0
   * - A: south hops under their drivers, 20% of M2 held back (30%
       before), M7 straps open beside tile 5
     - 998
     - 1,139
     - +4.7
     - +5.5
     - 3
   * - B: A with M3 held back 10% in that stretch
     - 1,152
     - 2,448
     - not run
     - not run
     - not run
   * - C: A with the column masks of tiles 0 to 3 over tile 3 (taken)
     - 785
     - 1,612
     - +5.1
     - +3.9
     - 0
   * - D: C with no rows, and no straps on M5 to M7, in that stretch
     - 1,436
     - 2,080
     - not run
     - not run
     - not run
   * - E: C with tile 5's stage and the high half's chain register in the
       spine beside the mouth
     - 2,586
     - 2,801
     - not run
     - not run
     - not run
   * - F: C and D, with all 259 result pins on consecutive M4 tracks beside
       the channel west of the corner, and the FIFO's high half hopping
       over tile 1 alone to leave through it
     - 501
     - 755
     - +4.3
     - +1.6
     - 0

A removed the doubled crossings and most of the neck's overflow (2,736 to
510 tracks in the front band west of x 228 um). One south hop then read
389 ps of slew at its far end (limit 320 ps): its wire ran 50 um east along
the band to an M7 track and back in the channel below tile 3. C took the
column masks of tiles 0 to 3 over tile 3 beside the south hops (32 hops of
two buffers), which left 489 nets across the neck and its overflow at 243
tracks, and no slew miss. Its global route after the tree overflowed more
than A's in the spine beside tile 5 (about 670 against 150 tracks) on a
placement that differs only in the hops; the cut there holds 95% of its
tracks in either.

A region adjustment in the router only takes capacity away, so B held M3
back by 10% on the whole die and by another 11% outside the stretch; the
stretch's overflow went, and the rest of the die overflowed more. D kept
every cell out of the stretch and its vertical overflow went (111 tracks on
the whole die), but the cells that had stood there moved into the channel's
mouth, whose overflow rose to 1,384 tracks. E put 384 registers into the
spine beside the mouth, so that only the stage's low half and the ORed high
half leave it westward; the mouth's horizontal overflow fell to 347 tracks on
the whole die, but the registers took the vertical tracks that tile 5's wires
and tile 4's high half need there (2,454 tracks vertical).

F takes the FIFO's high half off the mouth below tile 5: its results leave
through the channel west of the corner, whose mouth carried about 365 nets
across x 160 um, beside the low half. With D's empty stretch as well, its
global route before the tree overflowed by 501 tracks and met setup with
16.9 ps to spare on ideal clocks, and after the tree by 755, of which 231
lie just above the stretch, where its repair buffers now stand, and 214 in
the neck. Sign-off's slack check on it read setup +5.2 ps at SS and hold
+0.7 ps at FF, on the weight port's skid registers, whose setup and hold
together span 9 to 15 ps, so it was not taken here.

The ECO of C also gives a scan input with setup to spare a hold cell, as it
does a data input: tile 5's scan outputs reached the weight branch's first
registers with 2.4 ps of hold at sign-off in C's first ECO, since sign-off
times scan inputs in the functional mode.

3. Run of record
================

Build of ``fa14d56`` (``make route-cluster gds-cluster``, then ``make
handoff equiv-cluster views``). ``signoff run signoff/mxu_cluster.toml
--record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed  (336 of 1680 windows, tiles merged)
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.891% VDD, 2.022% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (570.9 mW)
   figures: setup_slack_ns=0.003687 hold_slack_ns=0.006024
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: levels, goals;
   not applicable: frozen, antenna, faults, record

The worst ends are the weight port's, setup at ``skid_q[82]`` and hold at
``skid_q[105]``; setup at TT is +86.0 ps and hold at SS +25.9 ps. The
clock's mean arrival at the registers is 554.6 ps at SS, 439.8 ps at TT and
378.8 ps at FF, 46 ps later at SS than in run 14, the port registers lie
within 14.7 ps of it, and the worst clock-pin slew at TT is 55.6 ps. The
cluster has 37,624 cells (658 more than run 14: 64 hop buffers and the rest
repair), 10.3% of them SLVT.

The drop rose from 1.792% and 1.772% (run 14) to 1.891% on ``VDD``, at a
repair buffer in the neck, and 2.022% on ``VSS``, at an ingress register at
the front band's east end; both lie in bands whose cells the new placement
moved, and the grid there is unchanged. The sign-off command's ``--only``
runs give the tiles no power, so their drop is not comparable with a full
run's: run 13's trial read 1.30% that way, and its record compared it with
the full run's 1.79%.

The tile's run on the same build (``signoff run signoff/mxu_tile.toml``):
SIGNOFF OPEN, 29 passed, open on the outline goals alone, setup +17.5 ps,
hold +6.2 ps, drop 0.197% (VDD) and 0.192% (VSS). Version 1.6d of the
sign-off command still measures no ``width_um`` or ``height_um`` on either
level.

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +5.1 ps at SS, hold +3.9 ps at FF;
  shift mode +928.8 ps and +3.9 ps.
- ``make check-power-ratio``: PASS, idle 9.4% (17.2 of 183.6 mW), masked
  56.7% (104.2 of 183.6 mW).
- ``make check-ir-sum``: PASS, 2.610% (VDD) and 2.768% (VSS) at 1.25 times
  full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 2.5 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-cluster``: equivalent.

``make correlate-cluster`` on the same build, in ps (clock columns: the top
registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   place         placement          24.7    178.2      6.2    ideal    ideal    ideal
   cts           placement          -7.9    104.6      1.9    518.6    520.3    553.0
   route_global  global_route      -70.9     62.7    -33.5    598.9    607.7    645.6
   route         extraction        -73.6     72.8     -6.2    524.2    532.0    570.2
   final         extraction          5.1     62.2      3.9    524.3    532.2    570.3

   less route
   cts           placement          65.7     31.8      8.1     -5.6    -11.7    -17.2
   route_global  global_route        2.7    -10.1    -27.3     74.7     75.7     75.4

With the long detours gone, the worst setup after the tree reads 65.7 ps
better than the routed design before its ECO (201.5 ps in run 12), within
the tenth of the period that the estimates aim at, and the 95th percentile
31.8 ps better (44.1). On the global routes the worst setup now reads within
2.7 ps of extraction, while their clock estimate still reads the registers
75 ps late.

4. Port paths in the flow and at sign-off
=========================================

Runs 13 and 14 left open why the flow read output ports up to 36.6 ps worse
than sign-off on the same parasitics (``res_data[201]``: -1.4 ps against
+34.8 ps). On run 14's database with sign-off's SPEF, the launch paths agree
to the picosecond, and the difference lies in the reference pin's arrival that
the output delay counts from. Sign-off counts it on the data path's own side,
late for setup (543.2 ps at SS, with its derate) and early for hold, with no
reconvergence credit. The flow's timer counts the opposite side, early for
setup (473.8 ps) and late for hold, with a credit for the clock path that
the launch and the reference share (33.4 ps at SS). At SS the gap is
(543.2 - 473.8) - 33.4 = 36.1 ps, and 23.0 ps at FF. Inputs agree within
1.4 ps, of which the flow's one reference register for both corners gives up
to 1.0 ps. The flow's reading is the stricter one, so it is kept; the ECO
spends a few cells on output ports that sign-off reads with over 30 ps to
spare.

5. Open
=======

- The global route after the tree still overflows, by 1,612 tracks (785
  in the trial before the tree, which also reads setup 5.4 ps short with
  ideal clocks). The three cuts hold 95 to 102% of their tracks on every
  placement tried, and the specification's 12 um channels and the outline
  leave no wider band. Trial F reaches 755 and 501 tracks, with hold at FF
  +0.7 ps at sign-off.
- Margins: setup +3.7 ps and hold +6.0 ps at sign-off, on the weight port.
- The drop on ``VSS`` is 2.022% against the cluster's 2.1%.
- Placement by regions that stay, and the wire estimates after the tree.
