.. =============================================================================
.. 19_cluster_result_hold.rst  -  hold at the tiles' result outputs, trunks
.. =============================================================================

=========================================================================
Run 19: Hold at the Tiles' Result Outputs, Clock Trunks, Tile 5's Buffers
=========================================================================

Run 18 met every sign-off limit, and its global route after the tree still
overflowed by 194 tracks: 89 at tile 4's foot (the spine from the notch
up to about 290 um), 38 at the mouth of the channel below tile 5, 31 in the
front band east of the neck and 28 in the neck. This run finds what fills
the first two and takes three changes. The trials start from the head of
run 18, ``fc1e63d``; the tile is unchanged.

1. What fills tile 4's foot
===========================

On run 18's global route, 550 nets cross the spine at y 264 um (137 bits of
the weight bus and 128 of the broadcast bus climbing to tiles 4 and 5, 126
of tile 4's results going down, the rest control), hardly more than at
y 320 um (513), where nothing overflows. What differs is the cells in the
spine: between y 240 and 300 um it holds 1,290 cells, 260 of them the hold
cells that the repair after the tree put before the D pins of the gather's
stage-2 registers, which take tile 4's results. Over the whole cluster,
595 of the 1,432 hold cells sat before the four result stages' D pins
(stage 0: 97, stage 1: 183, stage 2: 260, stage 3: 55).

Those paths met hold at FF by 13 to 27 ps with the cells in (run 18's final
database): with each tile's clock aimed at the top's mean arrival, a tile's
result outputs switch 196 to 238 ps after its clock pin at FF (the tile's
FF view), about when the stage's clock arrives. Their setup at SS had 78
(tile 5) to 243 ps (tile 4) to spare, and every other tile pin at least
90 ps of hold at FF.

2. Changes
==========

Result hold (``2e37491``)
  After the tile clock pins are aimed, each tile's clock pin takes further
  delay buffers, one at a time, while its result outputs miss the hold
  repair's target (10 ps) by more than half a buffer, as long as those
  outputs keep 130 ps of setup at SS (above the 120 ps with which setup is
  repaired) and the tile's other pins 30 ps of hold at FF. The stages'
  clocks stay where the tree put them.

Clock trunks held (``ed44401``)
  Before the global route, each clock net of two to six pins spanning
  40 um or more gets a greatest wire length: 1.1 times its span plus 15 um
  for two pins, 1.2 times plus 15 um for more.

Tile 5's result buffers spread (``8b6d07a``)
  Once the tree stands, the buffers on tile 5's result wires below its
  stretch start on eight rows 1 um apart, in turn, before the tree stage's
  last legalization; before, they started 1 um below the stretch in every
  stage. The placement and the tree are those of run 18.

3. Trials
=========

Each trial went to the final database; overflow is the global route's
after the tree, in tracks, by the places of run 18 (foot: x 156 to 180 um,
y 240 to 300 um; mouth: x 156 to 180 um, y 360 to 384 um; neck: x 180 to
192 um, y 228 to 240 um; band east: x 252 to 300 um in the front band).
Slacks are the flow's final, in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 12 12

   * - Build
     - In all
     - Foot
     - Mouth
     - Neck
     - Band east
     - Final setup
     - Final hold
   * - Run 18 (``0e123dc``)
     - 194
     - 89
     - 38
     - 28
     - 31
     - +6.7
     - +9.1
   * - R, result hold alone
     - 136
     - 3
     - 63
     - 34
     - 28
     - -6.0
     - -2.6
   * - R with trunks held (R1)
     - 136
     - 3
     - 63
     - 34
     - 28
     - +2.9
     - +9.8
   * - R2, R with the spread from global placement on
     - 65
     - 2
     - 3
     - 27
     - 4
     - -14.7
     - +10.1
   * - R4, R1 with the spread after the tree (taken)
     - 99
     - 10
     - 8
     - 36
     - 32
     - +3.5
     - +9.2

R, result hold alone (from ``fc1e63d``)
  Tiles 1 to 4 took one or two further buffers (tile 0 none, its inputs
  then keeping 30.5 ps of hold against the 40 ps first asked; tile 5 none,
  for setup), and the repair after the tree added 1,007 hold cells
  (1,432). The foot's overflow went. But the routed design read hold at FF
  25.1 ps short at tile 4's results, where the tree's estimate had read
  +15.7 ps: the routers had led the trunk net ``clknet_10_3_0_clk``, three
  pins 155 um apart, over 244 um (181 um in run 18), the slew at the next
  trunk buffer rose from 58 to 129 ps, and every register below it was
  clocked 27 to 29 ps later at SS. ``clknet_10_1_0_clk``, two pins 127 um apart,
  took 167 um. The ECO added 422 hold cells and ended at setup -6.0 ps
  (``wgt_data[83]``) and hold -2.6 ps.

R1, R with the trunks held (1.3 times the span plus 20 um for three pins)
  The same databases up to the global route; ``clknet_10_3_0_clk`` took
  198 um, the ECO added 11 hold cells, and the flow ended at +2.9 and
  +9.8 ps with 36,791 cells. ``signoff run --only slack,electrical,clocks``
  on it read setup +6.6 ps and hold +7.2 ps, all passed.

R2, R with the spread in every stage (not taken)
  Spreading tile 5's buffers from the global placement on cleared the
  mouth (3 tracks), but changed the placement and so the tree: a trunk net
  of the new tree took 1.38 times its span, which the first bound let
  pass (a build with it gave identical databases), and the weight port's
  setup fell to -14.7 ps after the ECO (``wgt_addr[1]`` into
  ``u_wload.skid_q[129]``), behind hold cells of 134 ps at SS where run 18
  had 98 ps.

R4, R1 with the spread after the tree (taken)
  The bound tightened to 1.2 times plus 15 um (no trunk of run 18 took
  more than 1.27 times its span); ``clknet_10_3_0_clk`` took 206 um. The
  repair after the tree added 877 hold cells, 4 of them at the foot (260 in
  run 18). ``signoff run --only slack,electrical,clocks,ir`` on its build
  read setup +5.2 ps, hold +8.0 ps, the drop 1.882%, all passed.

4. Run of record
================

Build of ``8b6d07a`` (``make route-cluster gds-cluster groute-cluster``,
then ``make handoff equiv-cluster views``; the Liberty views changed, the
LEF did not), the same databases as R4. The global route after the tree
overflows by 99 tracks (foot 10, mouth 8, neck 36, band east 32, other
13), the trial route before it by 277 (the placement is run 18's), where
setup reads +35.3 ps with ideal clocks. The repair after the tree added 877
hold cells; tiles 0 to 4 took one or two further buffers before their
clock pins and tile 5 none. The flow's final setup is +3.5 ps and hold
+9.2 ps at FF (+18.9 ps at SS), with no router violation, 36,634 cells
(37,051 in run 18) and 12.3% of them SLVT. ``signoff run
signoff/mxu_cluster.toml --record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.700% VDD, 1.882% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (570.5 mW)
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: levels, goals;
   not applicable: frozen, antenna, faults, record

Setup at SS passes by 5.2 ps at the weight port (``wgt_data[91]`` into
``u_wload.main_q[91]``) and hold at FF by 8.0 ps at the activation port
(``act_data[56]`` into ``u_ingress.main_data_q[56]``); setup at TT by
89.4 ps and hold at SS by 20.3 ps. The clock's mean arrival at the port
registers is 521.6 ps at SS, 407.8 ps at TT and 347.0 ps at FF, the port
registers lie within 15.8 ps of it (12.0 ps in run 18; limit 33.3 ps), and
the worst clock-pin slew at TT is 51.2 ps. The drop is 1.700% on ``VDD``,
at a repair buffer in the front band's neck, and 1.882% on ``VSS``, at a
hop buffer in the front band (1.729% and 1.852% in run 18).

``make correlate-cluster`` on the run of record, in ps (clock columns: the
top registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   place         placement          86.8    179.3      6.9    ideal    ideal    ideal
   cts           placement          65.7    129.6    -17.3    485.6    488.4    516.4
   route_global  global_route       -3.0    102.6    -21.4    485.7    496.1    535.1
   route         extraction         22.4    103.6    -22.0    497.2    505.1    543.4
   final         extraction          3.5     96.6      9.2    497.2    505.1    543.4

   less route
   cts           placement          43.3     26.0      4.7    -11.6    -16.7    -27.0
   route_global  global_route      -25.4     -1.0      0.6    -11.5     -9.0     -8.3

After the tree the worst setup reads 43.3 ps better than extraction before
the ECO (16.9 ps in run 18), still within a tenth of the period (66.7 ps);
the global route's estimate reads within 25.4 ps.

The tile's run on the same build (``signoff run signoff/mxu_tile.toml``):
SIGNOFF OPEN, 29 passed, open on the outline goals alone, setup +17.5 ps,
hold +6.2 ps, drop 0.197% (``VDD``) and 0.192% (``VSS``). Version 1.6d of
the sign-off command still measures no ``width_um`` or ``height_um`` on
either level (tried again with ``--only placement,goals`` on the tile, and
in both full runs).

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +3.5 ps at SS (the weight port),
  hold +5.6 ps at FF (a scan input inside tiles 0, 1 and 3); shift mode
  +933.6 ps and +5.6 ps.
- ``make check-power-ratio``: PASS, idle 9.1% (16.7 of 183.2 mW), masked
  56.6% (103.8 of 183.2 mW).
- ``make check-ir-sum``: PASS, 2.372% (``VDD``) and 2.593% (``VSS``) at 1.25
  times full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 2.6 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-cluster``: equivalent.

P, hold delay in the activation and weight port buffers (from ``8b6d07a``, not taken)
  The neck and the band east of it keep 68 of the 99 tracks, and the
  front band holds 303 hold cells on the activation lanes and 136 on the
  weight port, each after its port's buffer. After the tree, each of the
  399 port buffers was given the hold cell (HB1 to HB4, any flavor) whose
  hold at FF came nearest the repair's target, with 30 ps of setup kept,
  and held through the repair: all 399 changed, and the repair after the
  tree added 327 hold cells (877). The overflow rose to 106 tracks (neck
  41, band east 22, mouth 25, foot 6), and the flow ended at +3.6 and
  +7.4 ps with 35,944 cells. So the neck's overflow comes from the wires
  that cross it, not from the cells in it, as run 17 found (323 of the 479
  nets across the neck at x 186 um are the hub's buses to the branches of
  tiles 1, 3, 4 and 5), and P was not taken.

5. Open
=======

- The global route after the tree overflows by 99 tracks, 68 of them in
  the front band's neck beside the inner corner and east of it, where the
  hub's bus wires and the activation lanes cross the band; sizing the port
  buffers for hold in place of hold cells (trial P) left it as it was. The
  specification's 12 um channels and the outline leave no wider band.
- A trunk net of the tree can still take more wire than its bound
  (``clknet_10_3_0_clk``, 206 um for a bound of 201 um), since the routers
  take the bound as a goal; and a change that moves the tree still moves
  the weight port's window (trial R2).
- Regions place the units in global placement and come off before the
  first legalization (run 17), as in run 18.
- The flow still repairs nothing on the global routes (trial H, run 18).
