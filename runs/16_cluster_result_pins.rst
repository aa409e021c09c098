.. =============================================================================
.. 16_cluster_result_pins.rst  -  result pins beside one channel, empty stretch
.. =============================================================================

=================================================
Run 16: Result Pins Beside One Channel
=================================================

Run 15 left the global route after the tree 1,612 tracks over capacity at
three cuts, among them the mouth of the channel below tile 5 (541 nets
across x 160 um against 531 tracks) and the spine beside tile 5 below its
result pins (587 nets across y 380 um against about 620). Its trial F took
both on; this run makes F the flow and mends the two thin places that F's
ECO left.

1. Changes (``84c65d9``)
========================

- All 259 result pins stand on consecutive M4 tracks of the notch's
  vertical edge, y 240.4 to 252.8 um, level with the channel west of the
  corner. The FIFO's high half hops over tile 1 alone into that channel, on
  two buffers, and leaves through its mouth beside the low half, which
  carried about 365 nets across x 160 um. The mouth below tile 5 keeps tile
  5's results and tile 4's high half.
- The spine beside tile 5, from the tile's lower edge to the top of its
  result pins, has no rows, and the straps on M5 to M7 and their vias stop
  short of it.
- In the ECO's window pass a cell that has no free site beside it to grow
  into may move to free sites within 3 um. In F the weight port's buffers
  at the front band's neck found no room, and hold at FF was +0.7 ps at
  sign-off on ``skid_q[115]``.
- A register input with over 150 ps of setup may take its hold cell within
  10 um when no site lies within 5 um. In F, 18 of the gather's stage
  registers in the spine had none, and one read +0.5 ps of hold at sign-off
  after the window change.

2. Trials
=========

On F's routes, with sign-off's ``--only slack,electrical``, in ps.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 14 14

   * - Trial
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
   * - F (run 15)
     - +4.3
     - +1.6
     - +5.2
     - +0.7
   * - F with window cells moving within 3 um
     - +4.4
     - +3.4
     - +5.4
     - +0.5
   * - and hold cells within 10 um on ends with over 150 ps of setup (taken)
     - +4.4
     - +3.4
     - +5.4
     - +2.4

3. Run of record
================

Build of ``84c65d9`` (``make route-cluster gds-cluster groute-cluster``,
then ``make handoff equiv-cluster views``). The global route after the tree
overflows by 755 tracks (1,612 in run 15, 5,356 in run 14), and the trial
global route before it by 501 (785), where setup now reads +16.9 ps with
ideal clocks (-5.4 ps in run 15). ``signoff run signoff/mxu_cluster.toml
--record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed  (336 of 1680 windows, tiles merged)
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.743% VDD, 1.799% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (570.9 mW)
   figures: setup_slack_ns=0.005448 hold_slack_ns=0.002422
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: levels, goals;
   not applicable: frozen, antenna, faults, record

The worst ends are the weight port's, setup at ``main_q[120]`` and hold at
``skid_q[107]``, followed by tile 2's result into the gather's stage at
+2.7 ps of hold. Setup at TT is +86.3 ps and hold at SS +24.4 ps. The
clock's mean arrival at the registers is 564.3 ps at SS, 456.1 ps at TT and
398.6 ps at FF, the port registers lie within 13.1 ps of it, and the worst
clock-pin slew at TT is 51.3 ps. The cluster has 38,734 cells (1,110 more
than run 15, repair buffers that stood in the emptied stretch and hold
cells), 13.1% of them SLVT. The drop fell to 1.743% and 1.799% (2.022% on
``VSS`` in run 15), at a clock buffer in the front band's neck and an
ingress register at the band's east end.

The tile's run on the same build (``signoff run signoff/mxu_tile.toml``):
SIGNOFF OPEN, 29 passed, open on the outline goals alone, setup +17.5 ps,
hold +6.2 ps, drop 0.197% (VDD) and 0.192% (VSS). Version 1.6d of the
sign-off command still measures no ``width_um`` or ``height_um`` on either
level.

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +4.4 ps at SS, hold +3.5 ps at FF;
  shift mode +932.6 ps and +3.5 ps.
- ``make check-power-ratio``: PASS, idle 9.3% (17.0 of 183.6 mW), masked
  56.7% (104.2 of 183.6 mW).
- ``make check-ir-sum``: PASS, 2.425% (VDD) and 2.489% (VSS) at 1.25 times
  full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 2.6 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-cluster``: equivalent.

``make correlate-cluster`` on the same build, in ps (clock columns: the top
registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   place         placement          89.4    173.6      6.5    ideal    ideal    ideal
   cts           placement          63.4    120.2    -20.8    503.7    505.2    538.0
   route_global  global_route       -1.0     80.2    -39.4    573.7    593.7    644.1
   route         extraction         34.7     95.8    -25.6    535.6    541.0    579.9
   final         extraction          4.4     84.9      3.5    535.7    541.1    579.9

   less route
   cts           placement          28.7     24.4      4.8    -31.9    -35.8    -41.9
   route_global  global_route      -35.7    -15.6    -13.8     38.1     52.7     64.2

Every stage after the tree now reads the worst setup, its 95th percentile
and the clock within a tenth of the period (66.7 ps) of extraction: the
tree's estimate 28.7 ps better than the routed design before its ECO (65.7
in run 15, 201.5 in run 12), the global routes 35.7 ps worse, and the clock
on the global routes 38 to 64 ps late (75 in run 15). The routed design
meets setup by 34.7 ps before its ECO.

4. Open
=======

- The global route after the tree still overflows by 755 tracks: 231 just
  above the emptied stretch beside tile 5, where the legalizer put 99 of
  the buffers that the repair gave the tile's result pins, so that their
  wires cross the stretch twice, 214 in the front band's neck (489 nets
  across 508 tracks in run 15) and about 110 at the mouth below tile 5. A
  trial on this commit that started those buffers below the stretch before
  legalization (157 of them) took the overflow above it from 231 to 28
  tracks and the trial route before the tree to 459, but the global route
  after the tree overflowed by 764, 319 of them in the neck, so it was not
  taken.
- Margins: setup +5.4 ps and hold +2.4 ps at sign-off, on the weight port,
  whose setup and hold together span 9 to 15 ps at each end.
- Placement by regions that stay.
